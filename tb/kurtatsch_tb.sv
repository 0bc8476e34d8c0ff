// -----------------------------------------------------------------------------
// kurtatsch_tb.sv  Self-checking testbench of the top level
// -----------------------------------------------------------------------------

module kurtatsch_tb;

  import kurtatsch_pkg::*;
  import kt_model_pkg::*;

  timeunit      1ns;
  timeprecision 100fs;

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------

  // Edges of the three clocks fall on distinct 0.1 ps residues, so none
  // ever meets another.
  localparam real CORE_PHASE_NS = 0.29;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_PHASE_NS  = 1.3702;
  localparam real TCK_PERIOD_NS  = 20.0;
  localparam real TCK_PHASE_NS   = 7.3102;

  // Edges from the descriptor's acceptance at the partition to the edge at
  // which the bench samples its decision
  localparam int DECISION_OFFSET = DEC_LATENCY + 1;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic                            core_clk;
  logic                            core_rst_n;
  logic                            ring_clk;
  logic                            ring_rst_n;
  logic                            tap_tck;
  logic                            tap_tms;
  logic                            tap_tdi;
  logic                            tap_trst_n;
  wire                             tap_tdo;
  logic                            test_mode;
  logic                            scan_en;
  logic [SCAN_CHAINS-1:0]          scan_in;
  wire  [SCAN_CHAINS-1:0]          scan_out;
  logic [NUM_LANES-1:0]            desc_valid;
  logic [NUM_LANES*DESC_BITS-1:0]  desc_data;
  wire  [NUM_LANES-1:0]            desc_ready;
  wire  [NUM_PIPES-1:0]            dec_valid;
  wire  [NUM_PIPES*DEC_BITS-1:0]   dec_data;
  logic [NUM_PIPES-1:0]            occ_valid;
  logic [NUM_PIPES*OCC_BITS-1:0]   occ_data;
  logic                            ring_in_valid;
  logic [RING_BITS-1:0]            ring_in_data;
  wire                             ring_out_valid;
  wire  [RING_BITS-1:0]            ring_out_data;

  kurtatsch dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tap_tck        (tap_tck),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_trst_n     (tap_trst_n),
    .tap_tdo        (tap_tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .occ_valid      (occ_valid),
    .occ_data       (occ_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ---------------------------------------------------------------------------
  // Run control and reporting
  // ---------------------------------------------------------------------------

  string  test_name;
  int     errors;
  int     seed;
  real    period_ns;
  real    core_half_ns;
  longint watchdog_ns;

  // A run stops at the thirtieth error
  function automatic void report_error(string text);
    if (errors >= 30)
      return;
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors >= 30) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  bit tck_running;

  initial begin
    core_clk = 1'b0;
    #(CORE_PHASE_NS);
    forever begin
      core_clk = 1'b1;
      #(core_half_ns);
      core_clk = 1'b0;
      #(core_half_ns);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // TCK can stay low from the start, leaving the TAP in its power-up state
  initial begin
    tap_tck = 1'b0;
    #(TCK_PHASE_NS);
    forever begin
      if (tck_running) begin
        tap_tck = 1'b1;
        #(TCK_PERIOD_NS / 2.0);
        tap_tck = 1'b0;
        #(TCK_PERIOD_NS / 2.0);
      end else begin
        #(TCK_PERIOD_NS);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bench parts
  // ---------------------------------------------------------------------------

  `include "kt_top_stimulus.svh"
  `include "kt_top_scoreboard.svh"
  `include "kt_top_ring.svh"
  `include "kt_top_tap.svh"
  `include "kt_top_resets.svh"
  `include "kt_top_runs.svh"

  // ---------------------------------------------------------------------------
  // Core-domain bench cycle
  // ---------------------------------------------------------------------------

  // Pins are sampled before any bench output changes, and every bench output
  // is driven with a nonblocking assignment, as a register would be.
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    watch_core_reset();
    for (int lane = 0; lane < NUM_LANES; lane++)
      sample_lane(lane);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      sample_pipe(pipe);
    check_lane_ready();
    count_throughput();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      step_model(pipe);
    for (int lane = 0; lane < NUM_LANES; lane++)
      drive_lane(lane);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      drive_release(pipe);
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  initial begin
    #1ns;
    wait (watchdog_ns > 0);
    #(watchdog_ns * 1ns);
    report_error($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL %s", test_name);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    errors      = 0;
    watchdog_ns = 0;
    tck_running = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    core_half_ns = period_ns / 2.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h0000_0100_0000_01B3;
    void'(random32());
    note($sformatf("run %s seed %0d core period %0.4f ns", test_name, seed, period_ns));

    initialize_pins();
    case (test_name)
      "workload":         run_workload();
      "random_routing":   run_random_routing();
      "ring":             run_ring();
      "tap_bist":         run_tap_bist();
      "tap_random_state": run_tap_random_state();
      "reset_release":    run_reset_release();
      "resets":           run_resets();
      "timing":           run_timing();
      "queues":           run_queues();
      "bist_snapshot":    run_bist_snapshot();
      "ring_reset_bist":  run_ring_reset_bist();
      "tap_stopped_trst": run_tap_stopped_trst();
      default:            report_error($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
