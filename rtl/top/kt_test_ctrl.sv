// -----------------------------------------------------------------------------
// kt_test_ctrl.sv  Test clock selection and test control fan-out
// -----------------------------------------------------------------------------

module kt_test_ctrl
  import kurtatsch_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 ring_clk,
  input  logic                 tap_tck,
  input  logic                 test_mode,
  input  logic                 scan_en,

  output logic                 ring_clock,
  output logic                 tck_clock,
  output logic                 tck_sense,
  output logic [NUM_PIPES-1:0] pipe_test_mode,
  output logic [NUM_PIPES-1:0] pipe_scan_en
);

  // test_mode is static and scan_en is timed as a scan enable, so both fan
  // out without flops; the tree is built in the layout

  kt_clock_mux u_ring_clock_mux (
    .functional_clk (ring_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (ring_clock)
  );

  kt_clock_mux u_tck_clock_mux (
    .functional_clk (tap_tck),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (tck_clock)
  );

  // The TCK pin as data for the BIST arming in the core domain, which counts
  // its edges during a TRST pulse. The test modes hold it low, since TCK
  // clocks no register there.
  assign tck_sense = tap_tck & ~test_mode;

  assign pipe_test_mode = {NUM_PIPES{test_mode}};
  assign pipe_scan_en   = {NUM_PIPES{scan_en}};

endmodule
