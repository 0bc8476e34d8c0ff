// -----------------------------------------------------------------------------
// kt_bist_sync.sv  Arming from the TAP state, a bad case
// -----------------------------------------------------------------------------

module kt_bist_sync
  import kurtatsch_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        tck,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        tck_sense,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        trst_n,

  input  logic                        tap_run,
  input  logic                        tap_reset_state,
  output logic                        bist_run,

  input  logic [NUM_PIPES-1:0]        pipe_done,
  input  logic [4*NUM_PIPES-1:0]      pipe_fail,
  output logic [BIST_STATUS_BITS-1:0] bist_status
);

  // ---------------------------------------------------------------------------
  // Run request into the core domain
  // ---------------------------------------------------------------------------

  logic                       run_synced;
  logic                       reset_synced;
  logic                       trst_synced;
  logic                       trst_seen;
  logic                       trst_released;
  logic                       armed;
  logic [BIST_ARM_CYCLES-1:0] quiet_history;
  logic                       quiet;

  kt_sync #(
    .WIDTH (3)
  ) u_run_sync (
    .clk (core_clk),
    .d   ({tap_run, tap_reset_state, trst_n}),
    .q   ({run_synced, reset_synced, trst_synced})
  );

  // The TAP state counts only after a TRST pulse seen since the end of core
  // reset, because a TAP whose TCK never ran keeps a random state that may
  // hold a run bit of 1. Taking TRST from its pin keeps the gate known even
  // in a four-state simulation with TCK stopped.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      trst_seen     <= 1'b0;
      trst_released <= 1'b0;
    end else begin
      trst_seen     <= trst_seen || !trst_synced;
      trst_released <= trst_released || (trst_seen && trst_synced);
    end
  end

  // After TRST the TAP must also be seen idle in Test-Logic-Reset with run
  // low, so that a run bit set before the reset never starts BIST.
  assign quiet = reset_synced && !run_synced;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      quiet_history <= '0;
      bist_run      <= 1'b0;
    end else begin
      armed         <= armed || (trst_released && quiet_history == '1);
      quiet_history <= {quiet_history[BIST_ARM_CYCLES-2:0], quiet};
      bist_run      <= armed && run_synced;
    end
  end

  // ---------------------------------------------------------------------------
  // Status into the TCK domain
  // ---------------------------------------------------------------------------

  logic [NUM_PIPES-1:0]   done_synced;
  logic [NUM_PIPES-1:0]   done_settled;
  logic [4*NUM_PIPES-1:0] fail_synced;

  kt_sync #(
    .WIDTH (5*NUM_PIPES)
  ) u_status_sync (
    .clk (tck),
    .d   ({pipe_fail, pipe_done}),
    .q   ({fail_synced, done_synced})
  );

  // Done trails fail by one more stage, so a set done never reads stale fail bits
  always_ff @(posedge tck) begin
    done_settled <= done_synced;
  end

  assign bist_status = {fail_synced, done_settled};

endmodule
