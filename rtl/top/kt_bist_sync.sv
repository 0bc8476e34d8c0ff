// -----------------------------------------------------------------------------
// kt_bist_sync.sv  MBIST run and status between TCK and core
// -----------------------------------------------------------------------------

module kt_bist_sync
  import kurtatsch_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        tck,
  input  logic                        tck_sense,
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

  // A TRST pulse resets the TAP only on TCK: the TCK-side synchroniser takes
  // two rising edges and the controller enters Test-Logic-Reset at the third.
  localparam int TRST_EDGES = 3;

  logic                       run_synced;
  logic                       reset_synced;
  logic                       trst_synced;
  logic                       tck_synced;
  logic                       tck_previous;
  logic [1:0]                 trst_edges;
  logic                       trst_taken;
  logic                       trst_released;
  logic                       armed;
  logic [BIST_ARM_CYCLES-1:0] quiet_history;
  logic                       quiet;

  kt_sync #(
    .WIDTH (4)
  ) u_run_sync (
    .clk (core_clk),
    .d   ({tap_run, tap_reset_state, trst_n, tck_sense}),
    .q   ({run_synced, reset_synced, trst_synced, tck_synced})
  );

  // The TAP state counts only after a TRST pulse that the TAP has taken on
  // TCK since the end of core reset. A TAP whose TCK never ran keeps a
  // random state, which may show Test-Logic-Reset with a run bit of 0 and
  // still hold a 1 in the run register. The core domain therefore counts
  // falling edges of the TCK pin while the TRST pin is low. TRST changes
  // within 40% of a period after a rising edge, so a falling edge seen while
  // it is low is followed by a rising edge that samples it low, and
  // TRST_EDGES of them prove the reset. The count reads only pins, so it
  // stays at a known 0 in a four-state simulation with TCK stopped, TRST
  // pulse or not.
  always_ff @(posedge core_clk) begin
    tck_previous <= tck_synced;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      trst_edges    <= '0;
      trst_taken    <= 1'b0;
      trst_released <= 1'b0;
    end else begin
      if (trst_synced)
        trst_edges <= '0;
      else if (!tck_synced && tck_previous && trst_edges != 2'(TRST_EDGES))
        trst_edges <= trst_edges + 2'd1;
      trst_taken    <= trst_taken || (trst_edges == 2'(TRST_EDGES));
      trst_released <= trst_released || (trst_taken && trst_synced);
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
