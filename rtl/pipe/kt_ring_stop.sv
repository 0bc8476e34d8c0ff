// -----------------------------------------------------------------------------
// kt_ring_stop.sv  Configuration ring stop of one partition
// -----------------------------------------------------------------------------

module kt_ring_stop
  import kurtatsch_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  input  logic                      ring_in_valid,
  input  logic [RING_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_BITS-1:0]      ring_out_data,

  output logic                      acc_valid,
  output logic                      acc_write,
  output logic [PIPE_ADDR_BITS-1:0] acc_addr,
  output logic [RING_BITS-1:0]      acc_wdata,
  input  logic                      acc_done,
  input  logic [RING_BITS-1:0]      acc_rdata
);

  assign ring_out_valid = '0;
  assign ring_out_data = '0;
  assign acc_valid = '0;
  assign acc_write = '0;
  assign acc_addr = '0;
  assign acc_wdata = '0;

endmodule
