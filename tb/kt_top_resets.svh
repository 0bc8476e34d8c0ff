// -----------------------------------------------------------------------------
// kt_top_resets.svh  Reset pulses and checks around them
// -----------------------------------------------------------------------------

  // Minimum lengths
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int TRST_CYCLES       = 3;

  bit     core_reset_seen;
  longint core_reset_edge;
  longint core_release_edge;
  bit     reset_reached;
  longint reset_reach_edge;
  longint ready_rise     [NUM_LANES];

  function automatic void initialize_pins();
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    tap_trst_n    = 1'b0;
    tap_tms       = 1'b1;
    tap_tdi       = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    desc_valid    = '0;
    desc_data     = '0;
    occ_valid     = '0;
    occ_data      = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    // Core domain
    cycle           = 0;
    bench_live      = 0;
    core_reset_seen = 0;
    reset_reached   = 0;
    outstanding     = 0;
    release_enable  = 0;
    release_junk    = 0;
    releases_sent   = 0;
    set_lanes(0, -1, 0);
    foreach (lane_serial[lane]) begin
      lane_serial[lane]  = random32() & 32'h00ff_ffff;
      lane_holding[lane] = 0;
      lane_taken[lane]   = 0;
      lane_accepts[lane] = 0;
      lane_rank[lane]    = 0;
      lane_script[lane].delete();
      ready_rise[lane]   = -1;
    end
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      release_inject[pipe].delete();
      timed_release[pipe].delete();
    end
    create_models();

    // Ring and TAP
    ring_cycle         = 0;
    ring_live          = 0;
    ring_foreign_pct   = 0;
    ring_foreign_beats = 0;
    ring_reset_seen    = 0;
    ring_reset_closing = 0;
    ring_reset_edge    = 0;
    ring_release_edge  = 0;
    input_header_next  = 1;
    input_passing      = 0;
    input_ours         = 0;
    request_open       = 0;
    request_pipe       = -1;
    extra_requests     = 0;
    model_access_pipe  = -1;
    response_half      = 0;
    responses          = 0;
    tdo_checked        = 0;
    tap_update_edge    = 0;
    tap_state          = TEST_LOGIC_RESET;
    tap_state_known    = 0;
    trst_sync[0]       = 1;
    trst_sync[1]       = 1;
    tms_high_run       = 0;
    tdo_samples        = 0;
    response_latency_high = 0;
    request_edge       = 0;
    request_core_edge  = 0;
    request_counter    = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset at the pins
  // ---------------------------------------------------------------------------

  // The core reset reaches the lanes some edges after the pin, the same
  // number for assertion and release. Descriptors taken before it reached
  // them may be decided before it reaches their partition, or discarded.
  function automatic void watch_core_reset();
    if (core_rst_n === 1'b0 && !core_reset_seen) begin
      core_reset_seen  = 1;
      core_reset_edge  = cycle;
      reset_reached    = 0;
      core_resets.push_back('{cycle, -1});
      flush_buffers();
      foreach (first_after[pipe])
        first_after[pipe] = -1;
      foreach (ready_rise[lane])
        ready_rise[lane] = -1;
    end else if (core_rst_n === 1'b1 && core_reset_seen) begin
      core_reset_seen   = 0;
      core_release_edge = cycle;
      core_resets[core_resets.size()-1].release_edge = cycle;
      for (int pipe = 0; pipe < NUM_PIPES; pipe++)
        buffer_accept_from[pipe] = cycle;
    end
    if (core_resets.size() > 0 && !reset_reached && desc_ready === '0) begin
      reset_reached    = 1;
      reset_reach_edge = cycle;
      foreach (sent[handle])
        if (!sent[handle].lossable) begin
          sent[handle].lossable      = 1;
          sent[handle].reset_index   = core_resets.size() - 1;
          outstanding--;
        end
    end

    // Outputs are judged once the first reset has had time to act
    if (!bench_live && core_reset_seen && cycle >= core_reset_edge + RESET_REACH)
      bench_live = 1;
  endfunction

  function automatic void check_lane_ready();
    if (core_resets.size() == 0)
      return;
    foreach (desc_ready[lane]) begin
      if (reset_reached && cycle > reset_reach_edge && ready_rise[lane] < 0 && desc_ready[lane] === 1'b1)
        ready_rise[lane] = cycle;
      if (core_reset_seen && cycle >= core_reset_edge + RESET_REACH && desc_ready[lane] !== 1'b0)
        report_error($sformatf("desc_ready[%0d] high %0d edges into core reset", lane,
                               cycle - core_reset_edge));
    end
  endfunction

  // The reset reaches every lane within RESET_REACH edges, keeps desc_ready
  // low for at least its own length, and every lane rises at one edge. A
  // lane backpressured when the reset came says nothing of when it fell.
  function automatic void check_ready_balance();
    longint rise;
    rise = -1;
    foreach (desc_ready[lane]) begin
      if (rise < 0)
        rise = ready_rise[lane];
      else if (ready_rise[lane] != rise)
        report_error($sformatf("desc_ready[%0d] rose at edge %0d, other lanes at %0d", lane,
                               ready_rise[lane], rise));
    end
    if (!reset_reached || reset_reach_edge > core_reset_edge + RESET_REACH) begin
      report_error($sformatf("core reset at edge %0d did not lower every desc_ready within %0d edges",
                             core_reset_edge, RESET_REACH));
      return;
    end
    if (rise < 0) begin
      report_error("desc_ready did not rise after core reset");
      return;
    end
    if (rise > core_release_edge + LANE_READY_BOUND)
      report_error($sformatf("desc_ready rose %0d edges after the core reset pin, bound %0d",
                             rise - core_release_edge, LANE_READY_BOUND));
    if (rise - reset_reach_edge < core_release_edge - core_reset_edge)
      report_error($sformatf("desc_ready low for %0d edges, shorter than the core reset of %0d",
                             rise - reset_reach_edge, core_release_edge - core_reset_edge));
    note($sformatf("core reset of %0d edges: desc_ready low from pin +%0d to release +%0d",
                   core_release_edge - core_reset_edge, reset_reach_edge - core_reset_edge,
                   rise - core_release_edge));
  endfunction

  // With lanes streaming to every pipe, each partition takes its first
  // descriptor as soon as its init ends. The reset reaches its pin within
  // RESET_REACH edges of the pin of the top.
  function automatic void check_first_arrivals(longint start, int bound, string after);
    longint latest;
    latest = 0;
    foreach (first_after[pipe])
      if (first_after[pipe] - start > latest)
        latest = first_after[pipe] - start;
    note($sformatf("first descriptors after %s: up to %0d edges later, bound %0d", after, latest, bound));
    foreach (first_after[pipe])
      if (first_after[pipe] < 0 || first_after[pipe] > start + bound)
        report_error($sformatf("u_pipe%0d took its first descriptor after %s at edge %0d, bound %0d",
                               pipe, after, first_after[pipe], start + bound));
  endfunction

  // ---------------------------------------------------------------------------
  // Pulses
  // ---------------------------------------------------------------------------

  // Asynchronous pins are moved 0.31 ns after a core edge, away from every
  // clock edge.
  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    #0.31ns;
    core_rst_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    #0.31ns;
    core_rst_n = 1'b1;
    repeat (RESET_REACH + 4)
      @(posedge core_clk);
    check_ready_balance();
  endtask

  task automatic ring_reset_pulse(input int cycles);
    @(posedge ring_clk);
    #1.13ns;
    ring_rst_n = 1'b0;
    ring_transmit.delete();
    ring_transmit_tag.delete();
    repeat (cycles)
      @(posedge ring_clk);
    #1.13ns;
    ring_rst_n = 1'b1;
  endtask

  // Resets at power-on, then the first decisions are judged
  task automatic power_on(input bit with_tck);
    tck_running = with_tck;
    fork
      begin
        repeat (24)
          @(posedge core_clk);
        #0.31ns;
        core_rst_n = 1'b1;
      end
      begin
        repeat (6)
          @(posedge ring_clk);
        #1.13ns;
        ring_rst_n = 1'b1;
      end
      if (with_tck) begin
        tap_trst(TRST_CYCLES + 1);
        tap_move(1'b1, 2);
      end
    join
    repeat (4)
      @(posedge ring_clk);
    ring_live   = 1;
    tdo_checked = with_tck;
    repeat (INIT_EDGES + RESET_REACH)
      @(posedge core_clk);
  endtask
