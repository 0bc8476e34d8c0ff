// -----------------------------------------------------------------------------
// kt_prefix_sum.sv  Quantile of the arrival's bin in its window
// -----------------------------------------------------------------------------

module kt_prefix_sum
  import kurtatsch_pkg::*;
#(
  localparam int TAG_BITS   = DESC_LENGTH_LSB + LENGTH_BITS,
  localparam int QUANT_BITS = $clog2(WINDOW) + 1
) (
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,

  input  logic                                       s2_valid,
  input  logic                                       s2_port,
  input  logic [HIST_BANKS-2:0]                      s2_bank_below,
  input  logic [BANK_BINS-2:0]                       s2_lane_below,
  input  logic [TAG_BITS-1:0]                        s2_tag,
  input  logic [HIST_BANKS-2:0][COUNT_BITS-1:0]      s2_totals,
  input  logic [BANK_BINS-2:0][COUNT_BITS-1:0]       s2_counts,

  output logic                                       s3_valid,
  output logic                                       s3_port,

  output logic                                       s4_valid,
  output logic                                       s4_port,
  output logic [TAG_BITS-1:0]                        s4_tag,
  output logic [QUANT_BITS-1:0]                      s4_quantile
);

  // Bank totals below the arrival's bank, then counts below its bin
  localparam int OPERANDS = (HIST_BANKS - 1) + (BANK_BINS - 1);

  // ---------------------------------------------------------------------------
  // S3 masked operands in carry-save form
  // ---------------------------------------------------------------------------

  logic [OPERANDS-1:0][QUANT_BITS-1:0]  operands;
  logic [QUANT_BITS-1:0]                sum;
  logic [QUANT_BITS-1:0]                carry;

  for (genvar k = 0; k < HIST_BANKS - 1; k++) begin : bank_total
    assign operands[k] = s2_bank_below[k] ? QUANT_BITS'(s2_totals[k]) : '0;
  end

  for (genvar b = 0; b < BANK_BINS - 1; b++) begin : lane_count
    assign operands[HIST_BANKS - 1 + b] = s2_lane_below[b] ? QUANT_BITS'(s2_counts[b]) : '0;
  end

  kt_csa_tree #(
    .OPERANDS  (OPERANDS),
    .WIDTH     (QUANT_BITS)
  ) u_tree (
    .operands  (operands),
    .sum       (sum),
    .carry     (carry)
  );

  logic [TAG_BITS-1:0]     s3_tag;
  logic [QUANT_BITS-1:0]   s3_sum;
  logic [QUANT_BITS-1:0]   s3_carry;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge core_clk) begin
    s3_port  <= s2_port;
    s3_tag   <= s2_tag;
    s3_sum   <= sum;
    s3_carry <= carry;
  end

  // ---------------------------------------------------------------------------
  // S4 resolved quantile
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid;
  end

  always_ff @(posedge core_clk) begin
    s4_port     <= s3_port;
    s4_tag      <= s3_tag;
    s4_quantile <= s3_sum + s3_carry;
  end

endmodule
