// -----------------------------------------------------------------------------
// kt_mbist.sv  March C- and byte-mask memory BIST controller
// -----------------------------------------------------------------------------

module kt_mbist (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [3:0]  fail,
  output logic        bist_en,

  output logic        m0_rd_en,
  output logic [6:0]  m0_rd_addr,
  output logic        m0_wr_en,
  output logic [6:0]  m0_wr_addr,
  output logic [63:0] m0_wr_data,
  output logic [63:0] m0_wr_mask,
  input  logic [63:0] m0_rd_data,

  output logic        m1_rd_en,
  output logic [6:0]  m1_rd_addr,
  output logic        m1_wr_en,
  output logic [6:0]  m1_wr_addr,
  output logic [63:0] m1_wr_data,
  output logic [63:0] m1_wr_mask,
  input  logic [63:0] m1_rd_data,

  output logic        m2_rd_en,
  output logic [4:0]  m2_rd_addr,
  output logic        m2_wr_en,
  output logic [4:0]  m2_wr_addr,
  output logic [45:0] m2_wr_data,
  output logic [45:0] m2_wr_mask,
  input  logic [45:0] m2_rd_data,

  output logic        m3_rd_en,
  output logic [4:0]  m3_rd_addr,
  output logic        m3_wr_en,
  output logic [4:0]  m3_wr_addr,
  output logic [45:0] m3_wr_data,
  output logic [45:0] m3_wr_mask,
  input  logic [45:0] m3_rd_data
);

  assign busy = '0;
  assign done = '0;
  assign fail = '0;
  assign bist_en = '0;
  assign m0_rd_en = '0;
  assign m0_rd_addr = '0;
  assign m0_wr_en = '0;
  assign m0_wr_addr = '0;
  assign m0_wr_data = '0;
  assign m0_wr_mask = '0;
  assign m1_rd_en = '0;
  assign m1_rd_addr = '0;
  assign m1_wr_en = '0;
  assign m1_wr_addr = '0;
  assign m1_wr_data = '0;
  assign m1_wr_mask = '0;
  assign m2_rd_en = '0;
  assign m2_rd_addr = '0;
  assign m2_wr_en = '0;
  assign m2_wr_addr = '0;
  assign m2_wr_data = '0;
  assign m2_wr_mask = '0;
  assign m3_rd_en = '0;
  assign m3_rd_addr = '0;
  assign m3_wr_en = '0;
  assign m3_wr_addr = '0;
  assign m3_wr_data = '0;
  assign m3_wr_mask = '0;

endmodule
