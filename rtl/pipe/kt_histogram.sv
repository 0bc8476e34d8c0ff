// -----------------------------------------------------------------------------
// kt_histogram.sv  Banked bin counts of both ports' windows
// -----------------------------------------------------------------------------

module kt_histogram
  import kurtatsch_pkg::*;
#(
  localparam int TAG_BITS = DESC_LENGTH_LSB + LENGTH_BITS
) (
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,
  input  logic                                       scan_en,
  input  logic                                       fill_init,

  input  logic                                       s1_valid,
  input  logic                                       s1_port,
  input  logic [PORTS_PER_PIPE-1:0][HIST_BANKS-1:0]  s1_bank_select,
  input  logic [BANK_BINS-1:0]                       s1_lane_select,
  input  logic [PORTS_PER_PIPE-1:0][HIST_BANKS-1:0]  s1_leave_bank,
  input  logic [BANK_BINS-1:0]                       s1_leave_lane,
  input  logic [TAG_BITS-1:0]                        s1_tag,

  output logic                                       s2_valid,
  output logic                                       s2_port,
  output logic [HIST_BANKS-2:0]                      s2_bank_below,
  output logic [BANK_BINS-2:0]                       s2_lane_below,
  output logic [TAG_BITS-1:0]                        s2_tag,
  output logic [HIST_BANKS-2:0][COUNT_BITS-1:0]      s2_totals,
  output logic [BANK_BINS-2:0][COUNT_BITS-1:0]       s2_counts
);

  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(WINDOW);

  logic [BANK_BINS-1:0][COUNT_BITS-1:0]  count [PORTS_PER_PIPE][HIST_BANKS];
  logic [COUNT_BITS-1:0]                 total [PORTS_PER_PIPE][HIST_BANKS];

  // ---------------------------------------------------------------------------
  // Update by the arrival in S1
  // ---------------------------------------------------------------------------

  // An arrival whose bin equals its leaving bin selects one counter both
  // ways, which then keeps its value. A bank's clock runs only in the
  // cycles in which it can change.
  for (genvar p = 0; p < PORTS_PER_PIPE; p++) begin : port
    for (genvar k = 0; k < HIST_BANKS; k++) begin : bank
      logic                                  bank_enable;
      logic                                  bank_clk;
      logic [BANK_BINS-1:0][COUNT_BITS-1:0]  bin_count;
      logic [COUNT_BITS-1:0]                 bank_total;

      assign count[p][k] = bin_count;
      assign total[p][k] = bank_total;

      assign bank_enable = ~core_rst_n | fill_init | s1_bank_select[p][k] | s1_leave_bank[p][k];

      kt_clock_gate u_clock_gate (
        .clk          (core_clk),
        .enable       (bank_enable),
        .test_enable  (scan_en),
        .gclk         (bank_clk)
      );

      for (genvar b = 0; b < BANK_BINS; b++) begin : bin
        logic                   up;
        logic                   down;
        logic [COUNT_BITS-1:0]  flip;

        assign up   = s1_bank_select[p][k] & s1_lane_select[b];
        assign down = s1_leave_bank[p][k] & s1_leave_lane[b];

        // Count by one either way: a bit flips when every bit below it is 1
        // counting up, or 0 counting down.
        for (genvar i = 0; i < COUNT_BITS; i++) begin : flips
          if (i == 0) begin : lowest
            assign flip[i] = up ^ down;
          end else begin : higher
            assign flip[i] = (up ^ down) & (&(bin_count[b][i-1:0] ^ {i{down}}));
          end
        end

        always_ff @(posedge bank_clk) begin
          if (!core_rst_n || fill_init)
            bin_count[b] <= (k == HIST_BANKS - 1 && b == BANK_BINS - 1) ? FULL : '0;
          else
            bin_count[b] <= bin_count[b] ^ flip;
        end
      end

      logic                   up;
      logic                   down;
      logic [COUNT_BITS-1:0]  flip;

      assign up   = s1_bank_select[p][k];
      assign down = s1_leave_bank[p][k];

      for (genvar i = 0; i < COUNT_BITS; i++) begin : flips
        if (i == 0) begin : lowest
          assign flip[i] = up ^ down;
        end else begin : higher
          assign flip[i] = (up ^ down) & (&(bank_total[i-1:0] ^ {i{down}}));
        end
      end

      always_ff @(posedge bank_clk) begin
        if (!core_rst_n || fill_init)
          bank_total <= (k == HIST_BANKS - 1) ? FULL : '0;
        else
          bank_total <= bank_total ^ flip;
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
  logic [BANK_BINS-2:0][COUNT_BITS-1:0]  bank_counts;
  logic [HIST_BANKS-1:1]                 bank_any;
  logic [HIST_BANKS-2:0]                 bank_below;
  logic [BANK_BINS-2:0]                  lane_below;

  always_comb begin
    bank_counts = '0;
    bank_any    = '0;
    for (int p = 0; p < PORTS_PER_PIPE; p++) begin
      for (int k = 0; k < HIST_BANKS; k++)
        if (s1_bank_select[p][k])
          bank_counts = bank_counts | count[p][k][BANK_BINS-2:0];
      bank_any = bank_any | s1_bank_select[p][HIST_BANKS-1:1];
    end
  end

  // Masks of the banks and lanes below the arrival's bin
  for (genvar k = 0; k < HIST_BANKS - 1; k++) begin : bank_mask
    assign bank_below[k] = |bank_any[HIST_BANKS-1:k+1];
  end

  for (genvar b = 0; b < BANK_BINS - 1; b++) begin : lane_mask
    assign lane_below[b] = |s1_lane_select[BANK_BINS-1:b+1];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge core_clk) begin
    s2_port       <= s1_port;
    s2_bank_below <= bank_below;
    s2_lane_below <= lane_below;
    s2_tag        <= s1_tag;
    s2_counts     <= bank_counts;
    for (int k = 0; k < HIST_BANKS - 1; k++)
      s2_totals[k] <= total[s1_port][k];
  end

endmodule
