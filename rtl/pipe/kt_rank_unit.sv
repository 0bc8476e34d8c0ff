// -----------------------------------------------------------------------------
// kt_rank_unit.sv  Descriptor input register and rank-to-bin map
// -----------------------------------------------------------------------------

module kt_rank_unit
  import kurtatsch_pkg::*;
#(
  localparam int TAG_BITS  = DESC_LENGTH_LSB + LENGTH_BITS,
  localparam int LANE_BITS = $clog2(BANK_BINS),
  localparam int BANK_BITS = BIN_BITS - LANE_BITS
) (
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,

  input  logic                                       desc_valid,
  input  logic [DESC_BITS-1:0]                       desc_data,
  input  logic                                       desc_ready,

  input  logic [PORTS_PER_PIPE-1:0][RANK_BITS-1:0]   rank_offset,
  input  logic [PORTS_PER_PIPE-1:0][SHIFT_BITS-1:0]  rank_shift,

  output logic                                       s0_valid,
  output logic                                       s0_port,

  output logic                                       s1_valid,
  output logic                                       s1_port,
  output logic [BIN_BITS-1:0]                        s1_bin,
  output logic [PORTS_PER_PIPE-1:0][HIST_BANKS-1:0]  s1_bank_select,
  output logic [BANK_BINS-1:0]                       s1_lane_select,
  output logic [TAG_BITS-1:0]                        s1_tag
);

  // ---------------------------------------------------------------------------
  // S0 input register
  // ---------------------------------------------------------------------------

  // The pins are registered unchanged. Acceptance is formed behind the
  // register from a copy of desc_ready, so that no logic sits in front of it.
  logic                  desc_valid_q;
  logic                  ready_seen_q;
  logic                  s0_port_q;
  logic [RANK_BITS-1:0]  s0_rank_q;
  logic [TAG_BITS-1:0]   s0_tag_q;

  always_ff @(posedge core_clk) begin
    desc_valid_q <= desc_valid;
    s0_port_q    <= desc_data[DESC_PORT_BIT];
    s0_rank_q    <= desc_data[DESC_RANK_LSB +: RANK_BITS];
    s0_tag_q     <= desc_data[TAG_BITS-1:0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ready_seen_q <= 1'b0;
    else
      ready_seen_q <= desc_ready;
  end

  assign s0_valid = desc_valid_q & ready_seen_q;
  assign s0_port  = s0_port_q;

  // ---------------------------------------------------------------------------
  // S1 bin
  // ---------------------------------------------------------------------------

  logic [RANK_BITS:0]    difference;
  logic [RANK_BITS-1:0]  shifted;
  logic                  beyond;
  logic [BIN_BITS-1:0]   bin;
  logic [BANK_BITS-1:0]  bank;
  logic [LANE_BITS-1:0]  lane;

  assign difference = {1'b0, s0_rank_q} - {1'b0, rank_offset[s0_port_q]};
  assign shifted    = difference[RANK_BITS-1:0] >> rank_shift[s0_port_q];
  assign beyond     = shifted > RANK_BITS'(HIST_BINS - 1);

  always_comb begin
    if (difference[RANK_BITS])
      bin = '0;
    else if (beyond)
      bin = BIN_BITS'(HIST_BINS - 1);
    else
      bin = shifted[BIN_BITS-1:0];
  end

  assign bank = bin[BIN_BITS-1:LANE_BITS];
  assign lane = bin[LANE_BITS-1:0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_valid;
  end

  always_ff @(posedge core_clk) begin
    s1_port <= s0_port_q;
    s1_bin  <= bin;
    s1_tag  <= s0_tag_q;
  end

  // The bin also leaves as one-hot bank and lane, so that each histogram
  // counter needs one AND gate instead of a comparator on s1_bin.
  for (genvar p = 0; p < PORTS_PER_PIPE; p++) begin : port
    for (genvar k = 0; k < HIST_BANKS; k++) begin : bank_select
      always_ff @(posedge core_clk) begin
        if (!core_rst_n)
          s1_bank_select[p][k] <= 1'b0;
        else
          s1_bank_select[p][k] <= s0_valid & (s0_port_q == 1'(p)) & (bank == BANK_BITS'(k));
      end
    end
  end

  for (genvar b = 0; b < BANK_BINS; b++) begin : lane_select
    always_ff @(posedge core_clk) begin
      s1_lane_select[b] <= (lane == LANE_BITS'(b));
    end
  end

endmodule
