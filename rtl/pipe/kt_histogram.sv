// -----------------------------------------------------------------------------
// kt_histogram.sv  Banked bin counts of both ports' windows
// -----------------------------------------------------------------------------

module kt_histogram
  import kurtatsch_pkg::*;
#(
  localparam int TAG_BITS  = DESC_LENGTH_LSB + LENGTH_BITS,
  localparam int BANK_BITS = $clog2(HIST_BANKS),
  localparam int LANE_BITS = $clog2(BANK_BINS)
) (
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,
  input  logic                                       fill_init,

  input  logic                                       s1_valid,
  input  logic                                       s1_port,
  input  logic [BIN_BITS-1:0]                        s1_bin,
  input  logic [BIN_BITS-1:0]                        s1_leave,
  input  logic [TAG_BITS-1:0]                        s1_tag,

  output logic                                       s2_valid,
  output logic                                       s2_port,
  output logic [BIN_BITS-1:0]                        s2_bin,
  output logic [TAG_BITS-1:0]                        s2_tag,
  output logic [HIST_BANKS-2:0][COUNT_BITS-1:0]      s2_totals,
  output logic [BANK_BINS-2:0][COUNT_BITS-1:0]       s2_counts
);

  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(WINDOW);

  logic [PORTS_PER_PIPE-1:0][HIST_BINS-1:0][COUNT_BITS-1:0]   count;
  logic [PORTS_PER_PIPE-1:0][HIST_BANKS-1:0][COUNT_BITS-1:0]  total;

  // ---------------------------------------------------------------------------
  // Update by the arrival in S1
  // ---------------------------------------------------------------------------

  logic                   moves;
  logic [BANK_BITS-1:0]   enter_bank;
  logic [BANK_BITS-1:0]   leave_bank;

  assign moves      = s1_valid & (s1_bin != s1_leave);
  assign enter_bank = s1_bin[BIN_BITS-1:LANE_BITS];
  assign leave_bank = s1_leave[BIN_BITS-1:LANE_BITS];

  for (genvar p = 0; p < PORTS_PER_PIPE; p++) begin : port
    logic update;

    assign update = moves & (s1_port == 1'(p));

    for (genvar b = 0; b < HIST_BINS; b++) begin : bin
      logic                   up;
      logic                   down;
      logic [COUNT_BITS-1:0]  flip;

      assign up   = update & (s1_bin == BIN_BITS'(b));
      assign down = update & (s1_leave == BIN_BITS'(b));

      // Count by one either way: a bit flips when every bit below it is 1
      // counting up, or 0 counting down.
      assign flip[0] = up | down;
      for (genvar i = 1; i < COUNT_BITS; i++) begin : chain
        assign flip[i] = flip[i-1] & (count[p][b][i-1] ^ down);
      end

      always_ff @(posedge core_clk) begin
        if (!core_rst_n || fill_init)
          count[p][b] <= (b == HIST_BINS - 1) ? FULL : '0;
        else
          count[p][b] <= count[p][b] ^ flip;
      end
    end

    for (genvar k = 0; k < HIST_BANKS; k++) begin : bank
      logic                   up;
      logic                   down;
      logic [COUNT_BITS-1:0]  flip;

      assign up   = update & (enter_bank == BANK_BITS'(k)) & (leave_bank != BANK_BITS'(k));
      assign down = update & (leave_bank == BANK_BITS'(k)) & (enter_bank != BANK_BITS'(k));

      assign flip[0] = up | down;
      for (genvar i = 1; i < COUNT_BITS; i++) begin : chain
        assign flip[i] = flip[i-1] & (total[p][k][i-1] ^ down);
      end

      always_ff @(posedge core_clk) begin
        if (!core_rst_n || fill_init)
          total[p][k] <= (k == HIST_BANKS - 1) ? FULL : '0;
        else
          total[p][k] <= total[p][k] ^ flip;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // S2 state read
  // ---------------------------------------------------------------------------

  // The read takes the registers as they stand before this edge, which
  // already hold the previous arrival, so back-to-back arrivals need no bypass.
  // The top bank and the top bin of a bank are never below a bin, so they
  // are not read.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge core_clk) begin
    s2_port   <= s1_port;
    s2_bin    <= s1_bin;
    s2_tag    <= s1_tag;
    s2_totals <= total[s1_port][HIST_BANKS-2:0];
    s2_counts <= count[s1_port][BANK_BINS * enter_bank +: BANK_BINS-1];
  end

endmodule
