// -----------------------------------------------------------------------------
// kt_window_ring.sv  Window position, leaving bin and window macro access
// -----------------------------------------------------------------------------

module kt_window_ring
  import kurtatsch_pkg::*;
#(
  localparam int WORD_BITS  = 64,
  localparam int WORD_BYTES = WORD_BITS / 8,
  localparam int WORDS      = WINDOW / WORD_BYTES,
  localparam int ADDR_BITS  = $clog2(WORDS),
  localparam int BYTE_BITS  = $clog2(WORD_BYTES),
  localparam int POS_BITS   = $clog2(WINDOW),
  localparam int LANE_BITS  = $clog2(BANK_BINS),
  localparam int BANK_BITS  = BIN_BITS - LANE_BITS
) (
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,
  input  logic                                       fill_init,

  input  logic                                       s0_valid,
  input  logic                                       s0_port,
  input  logic [BIN_BITS-1:0]                        s1_bin,
  output logic [PORTS_PER_PIPE-1:0][HIST_BANKS-1:0]  s1_leave_bank,
  output logic [BANK_BINS-1:0]                       s1_leave_lane,
  output logic                                       busy,

  output logic [PORTS_PER_PIPE-1:0]                  rd_en,
  output logic [PORTS_PER_PIPE-1:0][ADDR_BITS-1:0]   rd_addr,
  input  logic [PORTS_PER_PIPE-1:0][WORD_BITS-1:0]   rd_data,
  output logic [PORTS_PER_PIPE-1:0]                  wr_en,
  output logic [PORTS_PER_PIPE-1:0][ADDR_BITS-1:0]   wr_addr,
  output logic [PORTS_PER_PIPE-1:0][WORD_BITS-1:0]   wr_data,
  output logic [PORTS_PER_PIPE-1:0][WORD_BITS-1:0]   wr_mask
);

  logic [PORTS_PER_PIPE-1:0][POS_BITS-1:0]   position;
  logic [PORTS_PER_PIPE-1:0]                 filled;
  logic [PORTS_PER_PIPE-1:0][WORD_BITS-1:0]  current_word;
  logic [PORTS_PER_PIPE-1:0][WORD_BITS-1:0]  next_word;
  logic [PORTS_PER_PIPE-1:0]                 fetch_pending;
  logic [PORTS_PER_PIPE-1:0]                 s1_arrival;

  logic [POS_BITS-1:0]                       arrival_position;
  logic [ADDR_BITS-1:0]                      arrival_word;
  logic [BYTE_BITS-1:0]                      arrival_byte;
  logic                                      word_end;

  logic [ADDR_BITS-1:0]                      s1_address;
  logic [WORD_BYTES-1:0]                     s1_bytes;
  logic [ADDR_BITS-1:0]                      write_address;
  logic [WORD_BYTES-1:0]                     write_bytes;
  logic [7:0]                                write_bin;

  assign arrival_position = position[s0_port];
  assign arrival_word     = arrival_position[POS_BITS-1:BYTE_BITS];
  assign arrival_byte     = arrival_position[BYTE_BITS-1:0];
  assign word_end         = &arrival_byte;

  // ---------------------------------------------------------------------------
  // Position, fill state and word buffers
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS_PER_PIPE; p++) begin : port
    logic arrival;

    assign arrival = s0_valid & (s0_port == 1'(p));

    always_ff @(posedge core_clk) begin
      if (!core_rst_n || fill_init) begin
        position[p] <= '0;
        filled[p]   <= 1'b0;
      end else if (arrival) begin
        position[p] <= position[p] + 1'b1;
        if (&position[p])
          filled[p] <= 1'b1;
      end
    end

    // The word after the next one is read while the last byte of a word
    // leaves, so a read never meets a write of the same word.
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || fill_init) begin
        rd_en[p]         <= 1'b0;
        fetch_pending[p] <= 1'b0;
      end else begin
        rd_en[p]         <= arrival & word_end;
        fetch_pending[p] <= rd_en[p];
      end
    end

    always_ff @(posedge core_clk) begin
      if (arrival && word_end) begin
        rd_addr[p]      <= arrival_word + ADDR_BITS'(2);
        current_word[p] <= next_word[p];
      end
      if (fetch_pending[p])
        next_word[p] <= rd_data[p];
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        s1_arrival[p] <= 1'b0;
        wr_en[p]      <= 1'b0;
      end else begin
        s1_arrival[p] <= arrival;
        wr_en[p]      <= s1_arrival[p];
      end
    end

    assign wr_addr[p] = write_address;
    assign wr_data[p] = {WORD_BYTES{write_bin}};

    for (genvar b = 0; b < WORD_BYTES; b++) begin : lane
      assign wr_mask[p][8 * b +: 8] = {8{write_bytes[b]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Leaving bin
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0]  leave_word;
  logic [BIN_BITS-1:0]   leave_bin;
  logic [BANK_BITS-1:0]  leave_bank;
  logic [LANE_BITS-1:0]  leave_lane;

  assign leave_word = current_word[s0_port];

  always_comb begin
    if (filled[s0_port])
      leave_bin = leave_word[8 * arrival_byte +: BIN_BITS];
    else
      leave_bin = BIN_BITS'(HIST_BINS - 1);
  end

  assign leave_bank = leave_bin[BIN_BITS-1:LANE_BITS];
  assign leave_lane = leave_bin[LANE_BITS-1:0];

  // One-hot bank and lane, as for the arrival's bin
  for (genvar p = 0; p < PORTS_PER_PIPE; p++) begin : port_leave
    for (genvar k = 0; k < HIST_BANKS; k++) begin : bank_select
      always_ff @(posedge core_clk) begin
        if (!core_rst_n)
          s1_leave_bank[p][k] <= 1'b0;
        else
          s1_leave_bank[p][k] <= s0_valid & (s0_port == 1'(p)) & (leave_bank == BANK_BITS'(k));
      end
    end
  end

  for (genvar b = 0; b < BANK_BINS; b++) begin : lane_select
    always_ff @(posedge core_clk) begin
      s1_leave_lane[b] <= (leave_lane == LANE_BITS'(b));
    end
  end

  // ---------------------------------------------------------------------------
  // Window write of the arrival's bin
  // ---------------------------------------------------------------------------

  // The write is registered once more after S1, so that the macro pins are
  // driven by registers of their own rather than by s1_bin.
  always_ff @(posedge core_clk) begin
    s1_address    <= arrival_word;
    s1_bytes      <= WORD_BYTES'(1) << arrival_byte;
    write_address <= s1_address;
    write_bytes   <= s1_bytes;
    write_bin     <= 8'(s1_bin);
  end

  assign busy = |{s1_arrival, wr_en, rd_en, fetch_pending};

endmodule
