// -----------------------------------------------------------------------------
// kt_reset_ctrl.sv  Reset, counter clear, BIST drain and refill
// -----------------------------------------------------------------------------

module kt_reset_ctrl
  import kurtatsch_pkg::*;
(
  input  logic  core_clk,
  input  logic  core_rst_n,
  input  logic  bist_run,

  input  logic  pipe_busy,
  input  logic  counter_idle,
  input  logic  clear_busy,
  input  logic  bist_busy,
  input  logic  snap_pending,
  input  logic  slot_request,

  output logic  pipe_rst_n,
  output logic  desc_ready,
  output logic  occ_open,
  output logic  regs_open,
  output logic  counters_open,
  output logic  fill_init,
  output logic  clear_start,
  output logic  bist_start,
  output logic  bist_clear
);

  typedef enum logic [2:0] {
    RESET,
    CLEAR,
    RUN,
    DRAIN,
    TEST
  } state_t;

  state_t state;
  state_t state_next;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  // The reset pin is registered once and fans out to the partition from
  // there. Only the port enables below also take the pin directly.
  logic bist_run_q;
  logic bist_previous;

  always_ff @(posedge core_clk) begin
    pipe_rst_n    <= core_rst_n;
    bist_run_q    <= bist_run;
    bist_previous <= bist_run_q;
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // A rising edge of bist_run from the first cycle out of reset until the
  // counter clear is done is kept and served after the clear. During a BIST
  // run and its own clear it is ignored.
  logic bist_rise;
  logic bist_early;
  logic bist_waiting;
  logic clear_done;
  logic drained;
  logic test_done;

  assign bist_rise  = bist_run_q & ~bist_previous;
  assign bist_early = bist_rise & ~occ_open & ((state == RESET) || (state == CLEAR));
  assign clear_done = ~clear_start & ~clear_busy;
  assign drained    = ~pipe_busy & counter_idle & ~snap_pending;
  assign test_done  = ~bist_start & ~bist_busy;

  always_comb begin
    state_next = state;
    case (state)
      RESET:
        state_next = CLEAR;
      CLEAR:
        if (clear_done)
          state_next = (bist_waiting || bist_early) ? DRAIN : RUN;
      RUN:
        if (bist_rise)
          state_next = DRAIN;
      DRAIN:
        if (drained)
          state_next = TEST;
      default:
        if (test_done)
          state_next = CLEAR;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      state         <= RESET;
      bist_waiting  <= 1'b0;
      regs_open     <= 1'b0;
      counters_open <= 1'b0;
      fill_init     <= 1'b0;
      clear_start   <= 1'b0;
      bist_start    <= 1'b0;
    end else begin
      state         <= state_next;
      regs_open     <= (state_next == RUN) || (state_next == DRAIN) || (state_next == TEST);
      counters_open <= (state_next == RUN);
      fill_init     <= (state == TEST) && (state_next == CLEAR);
      clear_start   <= (state != CLEAR) && (state_next == CLEAR);
      bist_start    <= (state == DRAIN) && (state_next == TEST);
      if (bist_early)
        bist_waiting <= 1'b1;
      else if (state_next != CLEAR)
        bist_waiting <= 1'b0;
    end
  end

  // The BIST result of the last run clears at the edge after the request
  // is seen, not at the start of the test, which waits for the drain.
  assign bist_clear = pipe_rst_n & (bist_early | (bist_rise & (state == RUN)));

  // ---------------------------------------------------------------------------
  // Port enables
  // ---------------------------------------------------------------------------

  // Both follow the reset pin at once, so no descriptor or update is taken
  // at the edge after the one that first samples reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !pipe_rst_n) begin
      desc_ready <= 1'b0;
      occ_open   <= 1'b0;
    end else begin
      desc_ready <= (state_next == RUN) && !slot_request;
      occ_open   <= occ_open || (state_next == RUN);
    end
  end

endmodule
