// -----------------------------------------------------------------------------
// kt_reg_bridge.sv  Ring to core register access handshake
// -----------------------------------------------------------------------------

module kt_reg_bridge
  import kurtatsch_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      ring_valid,
  input  logic                      ring_write,
  input  logic [PIPE_ADDR_BITS-1:0] ring_addr,
  input  logic [RING_BITS-1:0]      ring_wdata,
  output logic                      ring_done,
  output logic [RING_BITS-1:0]      ring_rdata,

  output logic                      core_valid,
  output logic                      core_write,
  output logic [PIPE_ADDR_BITS-1:0] core_addr,
  output logic [RING_BITS-1:0]      core_wdata,
  input  logic                      core_done,
  input  logic [RING_BITS-1:0]      core_rdata
);

  assign ring_done = '0;
  assign ring_rdata = '0;
  assign core_valid = '0;
  assign core_write = '0;
  assign core_addr = '0;
  assign core_wdata = '0;

endmodule
