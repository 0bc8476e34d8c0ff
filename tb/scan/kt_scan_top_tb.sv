// -----------------------------------------------------------------------------
// kt_scan_top_tb.sv  Scan shift through the top netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module kt_scan_top_tb;

  import kurtatsch_pkg::*;

  localparam realtime SHIFT_PERIOD = 10.0;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  // Shift mode. The ring clock and TCK are held still, since test mode takes
  // every register onto the core clock.
  logic                           core_clk;
  logic                           core_rst_n     = 1'b1;
  logic                           ring_clk       = 1'b0;
  logic                           ring_rst_n     = 1'b1;
  logic                           tap_tck        = 1'b0;
  logic                           tap_tms        = 1'b1;
  logic                           tap_tdi        = 1'b0;
  logic                           tap_trst_n     = 1'b1;
  logic                           tap_tdo;
  logic                           test_mode      = 1'b1;
  logic                           scan_en        = 1'b1;
  logic [SCAN_CHAINS-1:0]         scan_in;
  logic [SCAN_CHAINS-1:0]         scan_out;
  logic [NUM_LANES-1:0]           desc_valid     = '0;
  logic [NUM_LANES*DESC_BITS-1:0] desc_data      = '0;
  logic [NUM_LANES-1:0]           desc_ready;
  logic [NUM_PIPES-1:0]           dec_valid;
  logic [NUM_PIPES*DEC_BITS-1:0]  dec_data;
  logic [NUM_PIPES-1:0]           occ_valid      = '0;
  logic [NUM_PIPES*OCC_BITS-1:0]  occ_data       = '0;
  logic                           ring_in_valid  = 1'b0;
  logic [RING_BITS-1:0]           ring_in_data   = '0;
  logic                           ring_out_valid;
  logic [RING_BITS-1:0]           ring_out_data;

  kurtatsch dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tap_tck        (tap_tck),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_trst_n     (tap_trst_n),
    .tap_tdo        (tap_tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .occ_valid      (occ_valid),
    .occ_data       (occ_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  kt_scan_shifter #(
    .CHAINS (SCAN_CHAINS),
    .PERIOD (SHIFT_PERIOD)
  ) u_shifter (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
