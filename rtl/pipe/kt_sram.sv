// -----------------------------------------------------------------------------
// kt_sram.sv  Register file macro with BIST and test access
// -----------------------------------------------------------------------------

module kt_sram #(
  parameter int WORDS = 128,
  parameter int BITS  = 64
) (
  input  logic                     core_clk,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic                     bist_en,

  input  logic                     rd_en,
  input  logic [$clog2(WORDS)-1:0] rd_addr,
  input  logic                     wr_en,
  input  logic [$clog2(WORDS)-1:0] wr_addr,
  input  logic [BITS-1:0]          wr_data,
  input  logic [BITS-1:0]          wr_mask,

  input  logic                     bist_rd_en,
  input  logic [$clog2(WORDS)-1:0] bist_rd_addr,
  input  logic                     bist_wr_en,
  input  logic [$clog2(WORDS)-1:0] bist_wr_addr,
  input  logic [BITS-1:0]          bist_wr_data,
  input  logic [BITS-1:0]          bist_wr_mask,

  output logic [BITS-1:0]          rd_data
);

  localparam int ADDR_BITS = $clog2(WORDS);

  logic                 read_enable;
  logic [ADDR_BITS-1:0] read_addr;
  logic                 write_enable;
  logic [ADDR_BITS-1:0] write_addr;
  logic [BITS-1:0]      write_data;
  logic [BITS-1:0]      write_mask;
  logic                 read_clk;
  logic                 write_clk;
  logic [BITS-1:0]      macro_data;
  logic [BITS-1:0]      bypass_data;

  // Functional or BIST access. Test mode holds the macro idle, so that scan
  // patterns never read and write one word at one edge.
  assign read_enable  = (bist_en ? bist_rd_en   : rd_en)   & ~test_mode;
  assign read_addr    =  bist_en ? bist_rd_addr : rd_addr;
  assign write_enable = (bist_en ? bist_wr_en   : wr_en)   & ~test_mode;
  assign write_addr   =  bist_en ? bist_wr_addr : wr_addr;
  assign write_data   =  bist_en ? bist_wr_data : wr_data;
  assign write_mask   =  bist_en ? bist_wr_mask : wr_mask;

  // Clocks gated to accesses
  kt_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  kt_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  // Macro
  if (WORDS == 128 && BITS == 64) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_addr),
      .rdata_out (macro_data),
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_addr),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else if (WORDS == 32 && BITS == 46) begin : g_macro
    fakeregfile_32x46 u_macro (
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_addr),
      .rdata_out (macro_data),
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_addr),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else begin : g_macro
    $error("kt_sram: no macro of %0d words by %0d bits", WORDS, BITS);
  end

  // Test bypass
  always_ff @(posedge core_clk) begin
    bypass_data <= write_data;
  end

  // One multiplexer level after the macro output
  assign rd_data = test_mode ? bypass_data : macro_data;

endmodule
