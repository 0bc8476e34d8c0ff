// -----------------------------------------------------------------------------
// kt_counter_unit.sv  Packet and byte counters in register files
// -----------------------------------------------------------------------------

module kt_counter_unit
  import kurtatsch_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    upd_valid,
  input  logic [4:0]              upd_index,
  input  logic [LENGTH_BITS-1:0]  upd_length,

  input  logic                    clear_start,
  output logic                    clear_busy,

  input  logic                    snap_req,
  input  logic [4:0]              snap_index,
  output logic                    snap_done,
  output logic [COUNTER_BITS-1:0] snap_packets,
  output logic [COUNTER_BITS-1:0] snap_bytes,

  output logic                    idle,

  output logic                    pkt_rd_en,
  output logic [4:0]              pkt_rd_addr,
  input  logic [COUNTER_BITS-1:0] pkt_rd_data,
  output logic                    pkt_wr_en,
  output logic [4:0]              pkt_wr_addr,
  output logic [COUNTER_BITS-1:0] pkt_wr_data,
  output logic [COUNTER_BITS-1:0] pkt_wr_mask,

  output logic                    byte_rd_en,
  output logic [4:0]              byte_rd_addr,
  input  logic [COUNTER_BITS-1:0] byte_rd_data,
  output logic                    byte_wr_en,
  output logic [4:0]              byte_wr_addr,
  output logic [COUNTER_BITS-1:0] byte_wr_data,
  output logic [COUNTER_BITS-1:0] byte_wr_mask
);

  assign idle = 1'b1;
  assign clear_busy = '0;
  assign snap_done = '0;
  assign snap_packets = '0;
  assign snap_bytes = '0;
  assign pkt_rd_en = '0;
  assign pkt_rd_addr = '0;
  assign pkt_wr_en = '0;
  assign pkt_wr_addr = '0;
  assign pkt_wr_data = '0;
  assign pkt_wr_mask = '0;
  assign byte_rd_en = '0;
  assign byte_rd_addr = '0;
  assign byte_wr_en = '0;
  assign byte_wr_addr = '0;
  assign byte_wr_data = '0;
  assign byte_wr_mask = '0;

endmodule
