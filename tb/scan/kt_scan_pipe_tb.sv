// -----------------------------------------------------------------------------
// kt_scan_pipe_tb.sv  Scan shift through the partition netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module kt_scan_pipe_tb;

  import kurtatsch_pkg::*;

  localparam realtime SHIFT_PERIOD = 10.0;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  // Shift mode. The ring clock pin takes the shift clock, as the top's ring
  // clock multiplexer gives it in test mode.
  logic                        core_clk;
  logic                        ring_clk;
  logic                        core_rst_n     = 1'b1;
  logic                        ring_rst_n     = 1'b1;
  logic                        test_mode      = 1'b1;
  logic                        scan_en        = 1'b1;
  logic [PIPE_SCAN_CHAINS-1:0] scan_in;
  logic [PIPE_SCAN_CHAINS-1:0] scan_out;
  logic                        desc_valid     = 1'b0;
  logic [DESC_BITS-1:0]        desc_data      = '0;
  logic                        desc_ready;
  logic                        dec_valid;
  logic [DEC_BITS-1:0]         dec_data;
  logic                        occ_valid      = 1'b0;
  logic [OCC_BITS-1:0]         occ_data       = '0;
  logic                        ring_in_valid  = 1'b0;
  logic [RING_BITS-1:0]        ring_in_data   = '0;
  logic                        ring_out_valid;
  logic [RING_BITS-1:0]        ring_out_data;
  logic                        bist_run       = 1'b0;
  logic                        bist_done;
  logic [3:0]                  bist_fail;

  kurtatsch_pipe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .ring_out_data  (ring_out_data),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  assign ring_clk = core_clk;

  kt_scan_shifter #(
    .CHAINS (PIPE_SCAN_CHAINS),
    .PERIOD (SHIFT_PERIOD)
  ) u_shifter (
    .clk      (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
