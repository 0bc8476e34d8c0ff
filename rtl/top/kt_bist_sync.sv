// -----------------------------------------------------------------------------
// kt_bist_sync.sv  MBIST run and status between TCK and core
// -----------------------------------------------------------------------------

module kt_bist_sync
  import kurtatsch_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        tck,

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
  logic                       armed;
  logic [BIST_ARM_CYCLES-1:0] quiet_history;
  logic                       quiet;

  kt_sync #(
    .WIDTH (2)
  ) u_run_sync (
    .clk (core_clk),
    .d   ({tap_run, tap_reset_state}),
    .q   ({run_synced, reset_synced})
  );

  // A TAP that powered up in a random state must first be seen idle in
  // Test-Logic-Reset, so that a stale run bit never starts BIST. A shift
  // register rather than a counter lets arming recover in a four-state
  // simulation once the TAP has been reset after the core.
  assign quiet = reset_synced && !run_synced;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      quiet_history <= '0;
      bist_run      <= 1'b0;
    end else begin
      armed         <= armed || quiet_history == '1;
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
