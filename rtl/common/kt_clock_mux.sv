// -----------------------------------------------------------------------------
// kt_clock_mux.sv  Test clock multiplexer
// -----------------------------------------------------------------------------

module kt_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  logic functional_mode;

  // The kit has no multiplexer cell, so an AND-OR cell takes both clocks and
  // the static select is inverted in front of it, off the clock path.
  assign functional_mode = ~test_mode;

  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk),
    .A1 (test_clk),
    .A2 (test_mode),
    .B1 (functional_clk),
    .B2 (functional_mode)
  );

endmodule
