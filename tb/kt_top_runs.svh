// -----------------------------------------------------------------------------
// kt_top_runs.svh  Runs selected by +test
// -----------------------------------------------------------------------------

  localparam int TARGET_RANDOM = -1;
  localparam int TARGET_MIRROR = -2;

  // ---------------------------------------------------------------------------
  // Directed descriptors and releases
  // ---------------------------------------------------------------------------

  // Queues one descriptor on a lane's script, watched by its handle. Runs
  // call this between edges, so the bench cycle presents it at the next edge.
  function automatic int unsigned script_descriptor(int lane, int pipe, int port, int rank, int length);
    int unsigned handle;
    handle = (lane << 27) | int'(lane_serial[lane] & 27'h7ff_ffff);
    lane_serial[lane]++;
    watched_decision[handle] = '0;
    watched_arrival[handle]  = -1;
    lane_script[lane].push_back(make_desc(pipe, port, rank, length, int'(handle)));
    return handle;
  endfunction

  // One descriptor on an idle lane, and the edge of its handshake
  task automatic send_directed(input int lane, input int pipe, input int port, input int rank,
                               input int length, output int unsigned handle,
                               output longint accept_edge);
    @(negedge core_clk);
    handle = script_descriptor(lane, pipe, port, rank, length);
    do
      @(posedge core_clk);
    while (!lane_taken[lane]);
    accept_edge = cycle;
  endtask

  // Edge at which a watched handle reached its partition, waiting for it
  task automatic await_decision(input int unsigned handle, output longint arrival, output dec_t word);
    int waited;
    waited = 0;
    while (watched_arrival[handle] < 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    arrival = watched_arrival[handle];
    word    = watched_decision[handle];
    if (arrival < 0)
      report_error($sformatf("directed handle %h was never decided", handle));
  endtask

  function automatic string kind_text(bit drop);
    string text;
    text = drop ? "drop" : "enqueue";
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Common traffic shapes
  // ---------------------------------------------------------------------------

  function automatic void typical_traffic();
    length_low      = 64;
    length_high     = 1518;
    length_zero_pct = 0;
    length_top_pct  = 0;
    rank_repeat_pct = 0;
    rank_low        = 0;
    rank_high       = 16'hffff;
    release_enable     = 1;
    release_pct        = 100;
    release_delay_low  = 16;
    release_delay_high = 96;
  endfunction

  function automatic void rough_traffic();
    typical_traffic();
    length_zero_pct = 3;
    length_top_pct  = 3;
    rank_repeat_pct = 30;
    release_pct     = random_range(40, 100);
  endfunction

  task automatic run_cycles(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic expect_full_rate(input string where, input int cycles);
    real per_cycle;
    measure_throughput(cycles, per_cycle);
    note($sformatf("%s: %0.3f decisions per cycle over %0d cycles", where, per_cycle, cycles));
    if (window_decisions != longint'(cycles) * NUM_PIPES)
      report_error($sformatf("%s: %0d decisions in %0d cycles, expected %0d", where, window_decisions,
                             cycles, cycles * NUM_PIPES));
  endtask

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    real per_cycle;
    watchdog_ns = 30000;
    power_on(1);
    typical_traffic();
    release_delay_low  = 8;
    release_delay_high = 48;
    set_lanes(1, TARGET_MIRROR, 0);
    configure_pipes('1, 4, 4096);
    run_cycles(600);
    measure_throughput(2000, per_cycle);
    $display("FIGURE decisions_per_cycle %0.3f", per_cycle);
    $display("FIGURE window_start_ns %0d", window_start_ns);
    $display("FIGURE window_end_ns %0d", window_end_ns);
    note($sformatf("window: %0d decisions, %0d drops", window_decisions, window_drops));
    if (window_decisions != longint'(window_cycles) * NUM_PIPES)
      report_error($sformatf("workload: %0d decisions in %0d cycles, expected one per pipe and cycle",
                             window_decisions, window_cycles));
    drain(2000);
  endtask

  // ---------------------------------------------------------------------------
  // random_routing
  // ---------------------------------------------------------------------------

  task automatic run_random_routing();
    watchdog_ns = 40000;
    power_on(1);
    configure_pipes('1, 2, 1024);
    for (int pipe = 0; pipe < NUM_PIPES; pipe += 3)
      set_rank_map(pipe, random_below(2), random_range(0, 16'h8000), random_range(6, 12));
    for (int phase = 0; phase < 4; phase++) begin
      rough_traffic();
      lane_change_pct = (phase % 2) ? 20 : 0;
      set_lanes(1, TARGET_RANDOM, 0);
      for (int lane = 0; lane < NUM_LANES; lane++)
        lane_idle_pct[lane] = random_below(4) == 0 ? 0 : random_range(5, 70);
      // One phase aims every lane at a single pipe
      if (phase == 2)
        set_lanes(1, random_below(NUM_PIPES), 0);
      run_cycles(1500);
      set_lanes(0, TARGET_RANDOM, 0);
      run_cycles(random_range(0, 40));
    end
    drain(3000);
  endtask

  // ---------------------------------------------------------------------------
  // ring
  // ---------------------------------------------------------------------------

  task automatic run_ring();
    word_t data;
    word_t scratch;
    int    responses_before;
    bit    answered;
    int    counter;

    watchdog_ns = 50000;
    power_on(1);

    // Top registers and unmapped space
    ring_expect(REG_BLOCK_INFO, {8'h00, BLOCK_VERSION, 8'(NUM_PIPES), BLOCK_ID});
    ring_expect(REG_RING_STATUS, '0);
    ring_expect(REG_SCRATCH, '0);
    scratch = random32();
    ring_write(REG_SCRATCH, scratch);
    ring_expect(REG_SCRATCH, scratch);
    ring_write(REG_BLOCK_INFO, '1);
    ring_expect(REG_BLOCK_INFO, {8'h00, BLOCK_VERSION, 8'(NUM_PIPES), BLOCK_ID});
    ring_write(16'h0003, '1);
    ring_expect(16'h0003, '0);
    ring_expect(16'h0fff, '0);
    for (int target = 9; target < 16; target += 3) begin
      ring_write({4'(target), 12'(random32())}, random32());
      ring_expect({4'(target), 12'(random32())}, '0);
    end

    // Every pipe through the internal ring, the model judging the data
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      ring_read(pipe_address(pipe, REG_PIPE_INFO), data);
      ring_read(pipe_address(pipe, REG_RANK_MAP + 12'(pipe % 2)), data);
    end
    for (int pipe = 0; pipe < NUM_PIPES; pipe += NUM_PIPES - 1) begin
      ring_write(pipe_address(pipe, REG_PIPE_INFO), '1);
      ring_read(pipe_address(pipe, REG_PIPE_INFO), data);
      ring_write(pipe_address(pipe, REG_OCCUPANCY + 12'd3), '1);
      ring_read(pipe_address(pipe, REG_OCCUPANCY + 12'd3), data);
      ring_write(pipe_address(pipe, 12'h0ff), '1);
      ring_read(pipe_address(pipe, 12'h0ff), data);
      ring_read(pipe_address(pipe, REG_STATUS), data);
      ring_read(pipe_address(pipe, REG_COUNTER), data);
    end
    configure_pipes(8'b1010_0101, 2, 1536);
    set_rank_map(5, 1, 16'h1200, 9);
    for (int queue = 0; queue < 3; queue++)
      ring_read(pipe_address(5, REG_CAPACITY + 12'(NUM_QUEUES + queue)), data);

    // Traffic, with other blocks' messages on the ring from here on
    typical_traffic();
    rank_repeat_pct  = 20;
    ring_foreign_pct = 35;
    set_lanes(1, TARGET_RANDOM, 10);
    run_cycles(600);

    // Reads and configuration under traffic
    for (int pipe = 0; pipe < NUM_PIPES; pipe += 5) begin
      ring_read(pipe_address(pipe, REG_OCCUPANCY + 12'(random_below(16))), data);
      counter = random_below(32);
      for (int word = 0; word < 4; word++)
        ring_read(pipe_address(pipe, REG_COUNTER + 12'(counter * 4 + word)), data);
    end
    set_capacity(2, 0, 1, 3000);
    set_capacity(7, 1, 0, 9000);
    set_rank_map(5, 0, 16'h0400, 8);
    run_cycles(400);
    counter = counter_index(0, 0, 0);
    ring_read(pipe_address(0, REG_COUNTER + 12'(counter * 4 + 0)), data);
    ring_read(pipe_address(0, REG_COUNTER + 12'(counter * 4 + 2)), data);
    run_cycles(200);
    ring_read(pipe_address(0, REG_COUNTER + 12'(counter * 4 + 2)), data);
    ring_read(pipe_address(0, REG_COUNTER + 12'(counter * 4 + 3)), data);
    ring_read(pipe_address(0, REG_COUNTER + 12'(counter * 4 + 0)), data);
    ring_read(pipe_address(0, REG_COUNTER + 12'(counter * 4 + 1)), data);

    // Release underflow on an unconfigured queue, then clear it
    release_inject[6].push_back(make_occ(1, 5, 100));
    run_cycles(40);
    ring_read(pipe_address(6, REG_STATUS), data);
    ring_write(pipe_address(6, REG_STATUS), 32'h0000_2000);
    ring_read(pipe_address(6, REG_STATUS), data);

    // A second request while one is open is dropped and flagged
    responses_before = responses;
    queue_request(1'b0, pipe_address(7, REG_PIPE_INFO), '0, TAG_REQUEST);
    queue_request(1'b1, REG_SCRATCH, ~scratch, TAG_EXTRA);
    wait_response(responses_before, answered);
    if (!answered)
      report_error("no response to the request before the dropped one");
    repeat (200)
      @(posedge ring_clk);
    if (responses != responses_before + 1)
      report_error($sformatf("%0d responses to two requests, one expected", responses - responses_before));
    if (extra_requests != 1)
      report_error("the second request did not reach the block while the first was open");
    ring_expect(REG_RING_STATUS, 32'h1);
    ring_expect(REG_SCRATCH, scratch);
    ring_write(REG_RING_STATUS, 32'h0);
    ring_expect(REG_RING_STATUS, 32'h1);
    ring_write(REG_RING_STATUS, 32'h1);
    ring_expect(REG_RING_STATUS, 32'h0);

    set_lanes(0, TARGET_RANDOM, 0);
    drain(3000);
    ring_foreign_pct = 0;
    counter = counter_index(0, 1, 0);
    for (int word = 0; word < 4; word++)
      ring_read(pipe_address(2, REG_COUNTER + 12'(counter * 4 + word)), data);
    for (int queue = 0; queue < 2; queue++)
      ring_read(pipe_address(7, REG_OCCUPANCY + 12'(queue)), data);
    run_cycles(MODEL_DELAY + 20);
    note($sformatf("ring: %0d responses, %0d beats of other blocks passed", responses, ring_foreign_beats));
  endtask

  // ---------------------------------------------------------------------------
  // tap_bist
  // ---------------------------------------------------------------------------

  // One read bit stuck in every pipe, in macro (pipe + round) mod 4. A
  // counter macro is never faulty in the word of the round's counter read.
  function automatic logic [BIST_STATUS_BITS-1:0] plant_faults(int round, int counter);
    string                       paths [4] = '{"window[0].u_sram", "window[1].u_sram",
                                               "u_packet_sram", "u_byte_sram"};
    logic [BIST_STATUS_BITS-1:0] expected;
    int                          macro;
    int                          word;
    int                          bit_index;

    expected = BIST_STATUS_BITS'(8'hff);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      macro = (pipe + round) % 4;
      if (macro < 2) begin
        word      = (19 * pipe + 7 * round) % 128;
        bit_index = (9 * pipe + 5 * round) % 64;
      end else begin
        word      = (counter + 1 + 4 * pipe) % 32;
        bit_index = (7 * pipe + 3 * round) % 46;
      end
      kt_fault_pkg::stick($sformatf("u_pipe%0d.%s", pipe, paths[macro]), word, bit_index, (pipe + round) % 2 == 1);
      expected[8 + 4 * pipe + macro] = 1'b1;
    end
    return expected;
  endfunction

  task automatic run_tap_bist();
    logic [BIST_STATUS_BITS-1:0] status;
    logic [BIST_STATUS_BITS-1:0] expected;
    word_t                       data;
    int                          polls;
    int                          counter;
    int                          round;

    watchdog_ns = 80000;
    power_on(1);

    // After a core reset, BIST is armed by a TRST pulse with TCK running
    // and the TAP then resting in Test-Logic-Reset with run low
    core_reset_pulse(CORE_RESET_CYCLES);
    tap_trst(TRST_CYCLES);
    tap_move(1'b1, 5);

    // IDCODE is selected by the reset, BYPASS by its own and unused codes
    tap_move(1'b0, 1);
    tap_expect_idcode();
    tap_expect_bypass(IR_BYPASS);
    tap_expect_bypass(4'(random_range(2, 7)));
    tap_instruction(IR_IDCODE);
    tap_expect_idcode();
    tap_instruction(IR_MBIST_STATUS);
    read_bist_status(status);
    if (status !== '0)
      report_error($sformatf("MBIST_STATUS %h before any run, expected 0", status));

    // Traffic before and through BIST
    typical_traffic();
    set_lanes(1, TARGET_MIRROR, 0);
    configure_pipes(8'b0011_1100, 2, 2048);
    run_cycles(600);
    lane_enable[4] = 0;
    foreach (longest_pause[pipe])
      longest_pause[pipe] = 0;
    write_bist_run(1'b1, 1'b0);
    bist_requests.push_back(tap_update_edge);
    foreach (first_after[pipe])
      first_after[pipe] = -1;
    note($sformatf("BIST requested at edge %0d", tap_update_edge));

    // A TAP reset does not stop a running BIST
    // Other registers are served during BIST. A counter read waits until it
    // and its init have ended and returns the cleared counter, exactly 0
    // while lane 4, the only one that feeds u_pipe3, is held.
    tap_move(1'b1, 5);
    tap_move(1'b0, 1);
    ring_read(pipe_address(4, REG_CAPACITY + 12'd1), data);
    ring_response_limit = 4000;
    ring_read(pipe_address(3, REG_COUNTER + 12'(counter_index(0, 0, 0) * 4)), data);
    ring_response_limit = 600;
    if (data !== '0)
      report_error($sformatf("counter read through BIST returned %h, not the cleared counter", data));
    lane_enable[4] = 1;

    // Each status scan takes 45 TCK cycles, and BIST ends within 16,384
    // core cycles, about 16 scans
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      read_bist_status(status);
      polls++;
    end while (status[7:0] !== 8'hff && polls < 20);
    note($sformatf("MBIST_STATUS %h after %0d reads", status, polls));
    if (status[7:0] !== 8'hff)
      report_error($sformatf("BIST not done in every pipe: MBIST_STATUS %h", status));
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (status[8 + 4 * pipe +: 4] !== 4'b0000)
        report_error($sformatf("BIST fail %b in pipe %0d", status[8 + 4 * pipe +: 4], pipe));

    // Traffic after BIST, judged against windows restarted from the fill phase
    run_cycles(600);
    check_first_arrivals(bist_requests[0], BIST_REACH + BIST_BOUND, "BIST");

    // All pipes but u_pipe3 were fed at full rate up to the start
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (pipe != 3 && longest_pause[pipe] != BIST_PAUSE_EDGES)
        report_error($sformatf("u_pipe%0d paused %0d edges for BIST under full-rate traffic, expected %0d",
                               pipe, longest_pause[pipe], BIST_PAUSE_EDGES));
    write_bist_run(1'b0, 1'b0);
    expect_full_rate("after BIST", 600);
    tap_instruction(IR_IDCODE);
    tap_expect_idcode();

    // Every other pipe in turn gets a counter read that waits through a
    // BIST run of its own and then returns the cleared counter. The faults
    // are planted after the run request, ahead of the first March read, and
    // taken away when the counter read returns.
    round = 0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (pipe == 3)
        continue;
      set_lanes(1, TARGET_RANDOM, 0);
      run_cycles(60);
      drain(2000);
      counter = busiest_counter(pipe, 0);
      if (models[pipe].counter_packets(counter) == 0)
        counter = busiest_counter(pipe, 1);
      write_bist_run(1'b1, 1'b0);
      bist_requests.push_back(tap_update_edge);
      expected = plant_faults(round, counter);
      ring_response_limit = 4000;
      ring_read(pipe_address(pipe, REG_COUNTER + 12'(counter * 4)), data);
      ring_response_limit = 600;
      kt_fault_pkg::release_all();
      if (data !== '0)
        report_error($sformatf("u_pipe%0d counter read through BIST returned %h, not 0", pipe, data));
      tap_instruction(IR_MBIST_STATUS);
      read_bist_status(status);
      if (status !== expected)
        report_error($sformatf("MBIST_STATUS %h with faults planted, expected %h", status, expected));
      write_bist_run(1'b0, 1'b1);
      round++;
    end
    drain(3000);
  endtask

  // ---------------------------------------------------------------------------
  // tap_random_state
  // ---------------------------------------------------------------------------

  task automatic run_tap_random_state();
    logic [BIST_STATUS_BITS-1:0] status;
    logic [63:0]                 data;

    watchdog_ns = 40000;
    tap_trst_n  = 1'b1;
    power_on(0);

    // TCK stopped: whatever state the TAP woke in, no BIST starts
    configure_pipes(8'b1000_0001, 2, 2048);
    typical_traffic();
    set_lanes(1, TARGET_MIRROR, 0);
    run_cycles(400);
    expect_full_rate("TCK stopped", 1200);

    // Worst case: run=1 shifted, TAP left in Exit1-DR, core reset, then
    // five TMS-high cycles pass Update-DR on the way to Test-Logic-Reset
    tck_running = 1;
    tap_trst(TRST_CYCLES);
    tap_move(1'b1, 2);
    tdo_checked = 1;
    tap_move(1'b0, 1);
    tap_instruction(IR_MBIST_CTRL);
    tap_data(64'h1, 1, data, 1);
    if (data[0] !== 1'b0)
      report_error("MBIST_CTRL captured a run bit of 1 after TRST");
    core_reset_pulse(CORE_RESET_CYCLES);
    run_cycles(INIT_EDGES + RESET_REACH + 40);
    tap_move(1'b1, 5);
    run_cycles(200);
    configure_pipes(8'b0100_0010, 2, 2048);
    expect_full_rate("after the TAP reset from Exit1-DR", 1500);

    tap_move(1'b0, 1);
    tap_instruction(IR_MBIST_STATUS);
    read_bist_status(status);
    if (status !== '0)
      report_error($sformatf("MBIST_STATUS %h: a BIST ran", status));

    // A TRST pulse with TCK stopped counts for arming but leaves the TAP in
    // Run-Test/Idle with run 1, which is never the quiet state that arms
    core_reset_pulse(CORE_RESET_CYCLES);
    run_cycles(INIT_EDGES + RESET_REACH);
    write_bist_run(1'b1, 1'b0);
    tck_running = 0;
    #(2 * TCK_PERIOD_NS * 1ns);
    tap_trst_n = 1'b0;
    #(4 * TCK_PERIOD_NS * 1ns);
    tap_trst_n = 1'b1;
    run_cycles(40);
    expect_full_rate("after TRST with TCK stopped", 1200);
    tck_running = 1;
    tap_move(1'b1, 5);
    tap_move(1'b0, 1);
    tap_instruction(IR_MBIST_STATUS);
    read_bist_status(status);
    if (status !== '0)
      report_error($sformatf("MBIST_STATUS %h after TRST with TCK stopped: a BIST ran", status));
    drain(3000);
  endtask

  // ---------------------------------------------------------------------------
  // reset_release
  // ---------------------------------------------------------------------------

  task automatic run_reset_release();
    int lengths [4] = '{CORE_RESET_CYCLES, 5, 9, 23};
    watchdog_ns = 20000;
    power_on(1);
    typical_traffic();
    set_lanes(1, TARGET_MIRROR, 0);
    run_cycles(300);
    expect_full_rate("before core reset", 200);
    foreach (lengths[i]) begin
      run_cycles(random_range(0, 60));
      core_reset_pulse(lengths[i]);
      run_cycles(INIT_EDGES + RESET_REACH + 40);
      check_first_arrivals(core_release_edge, RESET_REACH + PIPE_INIT_BOUND, "core reset");
      expect_full_rate($sformatf("after a core reset of %0d cycles", lengths[i]), 400);
    end
    drain(2000);
  endtask

  // ---------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------

  // A read whose answer is the same before and after any reset
  task automatic issue_constant_read(input int pipe, output int responses_before);
    responses_before = responses;
    queue_request(1'b0, pipe_address(pipe, REG_PIPE_INFO), '0, TAG_REQUEST);
  endtask

  task automatic run_resets();
    word_t data;
    int    responses_before;
    bit    answered;
    int    pipe;

    watchdog_ns = 60000;
    power_on(1);
    configure_pipes(8'b0100_0010, 2, 1536);
    typical_traffic();
    set_lanes(1, TARGET_RANDOM, 15);
    run_cycles(500);

    // Core reset alone at its minimum length. Occupancy updates sent while
    // it and its init last are discarded, a write follows at once, and the
    // top registers keep their values.
    ring_write(REG_SCRATCH, 32'hc3a5_9617);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      begin
        run_cycles(8);
        release_junk = 1;
        run_cycles(12);
        release_junk = 0;
        run_cycles(12);
        set_capacity(6, 0, 0, 5000);
      end
    join
    run_cycles(300);
    for (int p = 0; p < NUM_PIPES; p++)
      ring_read(pipe_address(p, REG_STATUS), data);
    ring_read(pipe_address(6, REG_CAPACITY), data);
    ring_expect(REG_SCRATCH, 32'hc3a5_9617);

    // Core reset in each phase of a ring access to u_pipe0, which spans
    // about 30 ring cycles
    pipe = 0;
    for (int offset = 0; offset < 140; offset += (offset < 64) ? 2 : 8) begin
      issue_constant_read(pipe, responses_before);
      wait (ring_transmit.size() == 0);
      run_cycles(offset);
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_response(responses_before, answered);
      if (!answered)
        report_error($sformatf("read of pipe %0d lost across a core reset %0d cycles after it", pipe, offset));
    end
    run_cycles(200);

    // Ring reset alone in each phase of an access to u_pipe3; the access in
    // flight gets no response, the next one, sent at once, gets one
    pipe = 3;
    for (int offset = 0; offset < 36; offset += (offset < 24) ? 1 : 3) begin
      issue_constant_read(pipe, responses_before);
      repeat (offset)
        @(posedge ring_clk);
      ring_reset_pulse(RING_RESET_CYCLES);
      ring_read(pipe_address(pipe, REG_PIPE_INFO), data);
      ring_expect(REG_RING_STATUS, '0);
    end
    ring_write(REG_SCRATCH, 32'h5a5a_0f0f);
    ring_expect(REG_SCRATCH, 32'h5a5a_0f0f);

    // TAP resets alone: TRST, then TMS high, each followed by a scan
    tap_move(1'b0, 1);
    tap_instruction(IR_BYPASS);
    tap_trst(TRST_CYCLES);
    tap_move(1'b1, TAP_SYNC_STAGES);
    tap_move(1'b0, 1);
    tap_expect_idcode();
    tap_instruction(IR_BYPASS);
    tap_move(1'b1, 5);
    tap_move(1'b0, 1);
    tap_expect_idcode();

    // All three together at their minimum lengths
    tap_instruction(IR_BYPASS);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      ring_reset_pulse(RING_RESET_CYCLES);
      tap_trst(TRST_CYCLES);
    join
    fork
      ring_read(pipe_address(0, REG_PIPE_INFO), data);
      begin
        tap_move(1'b1, TAP_SYNC_STAGES);
        tap_move(1'b0, 1);
        tap_expect_idcode();
      end
    join
    run_cycles(INIT_EDGES + RESET_REACH);
    ring_expect(REG_SCRATCH, '0);
    configure_pipes(8'b0001_1000, 1, 4096);
    run_cycles(400);
    drain(3000);
  endtask

  // ---------------------------------------------------------------------------
  // timing
  // ---------------------------------------------------------------------------

  // Distributor latency, charge lag and release lead seen from the pins
  task automatic run_timing();
    int unsigned handle;
    int unsigned handles [8];
    longint      accept_edge;
    longint      arrival;
    longint      latency;
    dec_t        word;
    int          low;
    int          high;

    watchdog_ns = 10000;
    power_on(1);
    set_capacity(3, 0, 0, 1000);
    release_enable = 0;

    // One descriptor at a time on every lane and pipe
    low  = 1 << 30;
    high = 0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        send_directed(lane, pipe, 1, 0, 0, handle, accept_edge);
        await_decision(handle, arrival, word);
        latency = arrival - accept_edge;
        if (latency < low)
          low = int'(latency);
        if (latency > high)
          high = int'(latency);
      end
    note($sformatf("idle distributor latency %0d to %0d edges", low, high));

    // Eight back-to-back descriptors of 300 bytes into a 1000-byte queue:
    // the first four see no charge
    @(negedge core_clk);
    for (int i = 0; i < 8; i++)
      handles[i] = script_descriptor(4, 3, 0, 0, 300);
    for (int i = 0; i < 8; i++) begin
      await_decision(handles[i], arrival, word);
      if (word[DEC_DROP_BIT] !== (i >= 6))
        report_error($sformatf("charge lag: descriptor %0d of 8 %s, expected %s", i,
                               kind_text(word[DEC_DROP_BIT]), kind_text(i >= 6)));
      if (i > 0 && arrival != watched_arrival[handles[i-1]] + 1)
        report_error("charge lag: the eight descriptors did not arrive back to back");
    end

    // Queue 0 now holds 1800 bytes. A release sampled RELEASE_LEAD + 1 edges
    // after the arrival is not seen, one RELEASE_LEAD edges after it is.
    timed_release_trial(RELEASE_LEAD + 1, 1800, 1'b1);
    for (int i = 0; i < 4; i++) begin
      send_directed(4, 3, 0, 0, 300, handle, accept_edge);
      await_decision(handle, arrival, word);
    end
    run_cycles(20);
    timed_release_trial(RELEASE_LEAD, 1200, 1'b0);
    drain(1000);
  endtask

  // Sends a 300-byte descriptor on lane 4 to u_pipe3 port 0 and a release of
  // queue 0 sampled lead edges after its predicted arrival. The idle latency
  // is taken from a length-0 probe just before.
  task automatic timed_release_trial(input int lead, input int bytes, input bit expect_drop);
    int unsigned handle;
    longint      accept_edge;
    longint      arrival;
    longint      latency;
    longint      predicted;
    dec_t        word;

    send_directed(4, 3, 1, 0, 0, handle, accept_edge);
    await_decision(handle, arrival, word);
    latency = arrival - accept_edge;
    run_cycles(10);
    @(negedge core_clk);
    handle    = script_descriptor(4, 3, 0, 0, 300);
    predicted = cycle + 2 + latency;
    timed_release[3][predicted + lead] = make_occ(0, 0, bytes);
    await_decision(handle, arrival, word);
    if (arrival != predicted)
      report_error($sformatf("timed release: arrival at edge %0d, predicted %0d", arrival, predicted));
    else if (word[DEC_DROP_BIT] !== expect_drop)
      report_error($sformatf("release sampled %0d edges after the arrival at edge %0d: %s, expected %s",
                             lead, arrival, kind_text(word[DEC_DROP_BIT]), kind_text(expect_drop)));
  endtask

  // ---------------------------------------------------------------------------
  // queues
  // ---------------------------------------------------------------------------

  // Counter of one kind in a pipe with the most packets, as the model has it
  function automatic int busiest_counter(int pipe, int kind);
    int     best;
    longint most;
    best = counter_index(kind, 0, 0);
    most = -1;
    for (int port = 0; port < PORTS_PER_PIPE; port++)
      for (int queue = 0; queue < NUM_QUEUES; queue++)
        if (models[pipe].counter_packets(counter_index(kind, port, queue)) > most) begin
          most = models[pipe].counter_packets(counter_index(kind, port, queue));
          best = counter_index(kind, port, queue);
        end
    return best;
  endfunction

  // Every queue of every pipe with a small random capacity, then short and
  // long packets. Small capacities keep B and each C(i) small, so that an
  // error of a few bytes in either moves a decision. The register reads at
  // the end cover every pipe.
  task automatic run_queues();
    word_t data;
    int    counter;

    watchdog_ns = 40000;
    power_on(1);

    // Port 1 gets its own rank map, port 0 keeps the reset one
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      set_rank_map(pipe, 1, int'(random_range(1, 16'h3fff)), int'(random_range(8, 9)));
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      ring_read(pipe_address(pipe, REG_RANK_MAP + 12'd1), data);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      for (int index = 0; index < 2 * NUM_QUEUES; index++)
        set_capacity(pipe, index / NUM_QUEUES, index % NUM_QUEUES, int'(random_range(1, 63)));

    // Short packets, then long ones
    typical_traffic();
    length_low         = 1;
    length_high        = 63;
    length_zero_pct    = 3;
    rank_repeat_pct    = 30;
    release_delay_low  = 4;
    release_delay_high = 40;
    set_lanes(1, TARGET_RANDOM, 0);
    run_cycles(1200);
    length_low     = 64;
    length_high    = 1518;
    length_top_pct = 2;
    run_cycles(600);
    for (int pipe = 0; pipe < NUM_PIPES; pipe += 2)
      ring_read(pipe_address(pipe, REG_OCCUPANCY + 12'(random_below(2 * NUM_QUEUES))), data);
    drain(3000);

    // Packets of the busiest enqueue counter and packets and bytes of the
    // busiest drop counter of every pipe. Only drops have seen long packets.
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      counter = busiest_counter(pipe, 0);
      ring_read(pipe_address(pipe, REG_COUNTER + 12'(counter * 4 + 0)), data);
      counter = busiest_counter(pipe, 1);
      ring_read(pipe_address(pipe, REG_COUNTER + 12'(counter * 4 + 0)), data);
      ring_read(pipe_address(pipe, REG_COUNTER + 12'(counter * 4 + 2)), data);
    end

    // Underflow on every queue of every pipe, then a partial clear
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      for (int index = 0; index < 2 * NUM_QUEUES; index++)
        release_inject[pipe].push_back(make_occ(index / NUM_QUEUES, index % NUM_QUEUES,
                                                int'(random_range(1 << 20, (1 << BYTES_BITS) - 1))));
    run_cycles(2 * NUM_QUEUES + 20);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      ring_read(pipe_address(pipe, REG_STATUS), data);
    for (int pipe = 0; pipe < NUM_PIPES; pipe += 3) begin
      ring_write(pipe_address(pipe, REG_STATUS), random32());
      ring_read(pipe_address(pipe, REG_STATUS), data);
    end

    // A counter read that meets a long core reset waits for the counter
    // clear. Drops against the zero capacities after each reset make the
    // counter it reads nonzero before the next one.
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      set_lanes(1, TARGET_RANDOM, 0);
      run_cycles(100);
      drain(2000);
      counter = busiest_counter(pipe, 1);
      if (models[pipe].counter_packets(counter) == 0)
        report_error($sformatf("u_pipe%0d has no drops to count before its reset", pipe));
      fork
        ring_read(pipe_address(pipe, REG_COUNTER + 12'(counter * 4)), data);
        core_reset_pulse(60);
      join
      if (data !== '0)
        report_error($sformatf("u_pipe%0d counter %0d reads %h after a core reset, not 0", pipe, counter, data));
    end
  endtask

  // ---------------------------------------------------------------------------
  // bist_snapshot
  // ---------------------------------------------------------------------------

  // A counter read enters the core domain of its pipe at a ring edge a fixed
  // number of edges after the block samples its header beat, two more for
  // each hop. Its snapshot edge s, at which desc_ready falls for the
  // snapshot's slot, then follows that ring edge by a fixed number of core
  // edges, as the BIST start e of each pipe follows the TAP update. The run
  // measures all three for every pipe at the pins before it places reads.
  localparam int SNAPSHOT_CROSSING_BOUND = 32;
  localparam int SNAPSHOT_PROBES         = 8;

  // Five ring periods are 24 core periods to within 8 ps, so a crossing and
  // its lag are told apart only with the lag below 24 edges, and by reads
  // placed where the crossings still open predict different snapshot edges.
  localparam int SNAPSHOT_LAG_BOUND   = 24;
  localparam int SNAPSHOT_PROBE_WAITS = 20;

  // A snapshot from e - 3 to e + 2 is served before the test, which waits
  // for it. An earlier one ends within the drain of an empty pipeline, a
  // later one waits through BIST.
  localparam int SNAPSHOT_FIRST       = -3;
  localparam int SNAPSHOT_LAST        = 2;
  localparam int SNAPSHOT_READY_EDGES = 3629;
  localparam int BIST_EMPTY_READY     = 3625;
  localparam int SNAPSHOT_RUNS        = 12;

  longint snapshot_core_edge [SNAPSHOT_CROSSING_BOUND];
  int     snapshot_crossing  [NUM_PIPES];
  longint snapshot_lag       [NUM_PIPES];
  longint start_lag          [NUM_PIPES];

  // Core edges after from_ns, up to to_ns
  function automatic longint core_edges_between(real from_ns, real to_ns);
    return longint'($floor((to_ns - CORE_PHASE_NS) / period_ns))
           - longint'($floor((from_ns - CORE_PHASE_NS) / period_ns));
  endfunction

  // The header beat is queued between ring edges, so it leaves at the next
  // edge and is sampled at the one after. The core edge count at each ring
  // edge after it is kept for the crossing.
  task automatic snapshot_read(input int pipe, input int counter, input int word, input int ring_edges,
                               output word_t data, output longint header_edge);
    int responses_before;
    bit answered;
    repeat (ring_edges)
      @(posedge ring_clk);
    #1ns;
    responses_before = responses;
    queue_request(1'b0, pipe_address(pipe, REG_COUNTER + 12'(counter * 4 + word)), '0, TAG_REQUEST);
    wait (request_open);
    header_edge = request_edge;
    for (int hop = 0; hop < SNAPSHOT_CROSSING_BOUND; hop++) begin
      wait (ring_cycle >= header_edge + hop);
      snapshot_core_edge[hop] = ring_core_edge[(header_edge + hop) % RING_HISTORY];
    end
    wait_response(responses_before, answered);
    if (!answered) begin
      report_error($sformatf("no response to the read of u_pipe%0d counter %0d word %0d", pipe, counter, word));
      close_request();
    end
    data = answered ? response_data : 'x;
  endtask

  // Ring edges to wait, from just after a ring edge, so that the crossings
  // still open predict the most different snapshot edges
  function automatic int probe_wait(longint candidate_lag [int]);
    real    edge_ns;
    real    crossing_ns;
    bit     predicted [longint];
    int     most;
    int     best_wait;

    edge_ns   = RING_PHASE_NS + RING_PERIOD_NS * $floor(($realtime - RING_PHASE_NS) / RING_PERIOD_NS);
    most      = 0;
    best_wait = 0;
    for (int wait_edges = 0; wait_edges < SNAPSHOT_PROBE_WAITS; wait_edges++) begin
      predicted.delete();
      foreach (candidate_lag[crossing]) begin
        crossing_ns = edge_ns + (wait_edges + 2 + crossing) * RING_PERIOD_NS;
        predicted[core_edges_between(edge_ns, crossing_ns) + candidate_lag[crossing]] = 1;
      end
      if (predicted.size() > most) begin
        most      = predicted.size();
        best_wait = wait_edges;
      end
    end
    return best_wait;
  endfunction

  // Reads under full-rate traffic, each missing one slot, until one crossing
  // and lag fit every read
  task automatic measure_crossing(input int pipe);
    word_t  data;
    longint header_edge;
    longint response_ring_edge;
    longint snapshot_edge;
    longint lag;
    longint candidate_lag [int];
    int     ring_edges;
    int     probe;
    int     crossing;

    for (probe = 0; probe < SNAPSHOT_PROBES && (probe < 2 || candidate_lag.size() > 1); probe++) begin
      @(posedge ring_clk);
      #1ns;
      ring_edges = probe_wait(candidate_lag);
      longest_pause[pipe] = 0;
      snapshot_read(pipe, 0, 0, ring_edges, data, header_edge);
      response_ring_edge = response_edge;
      if (longest_pause[pipe] != 2)
        report_error($sformatf("u_pipe%0d: a counter read under full-rate traffic paused %0d edges, expected one slot",
                               pipe, longest_pause[pipe] - 1));
      snapshot_edge = pause_start[pipe];

      for (crossing = 0; crossing < SNAPSHOT_CROSSING_BOUND; crossing++) begin
        lag = snapshot_edge - snapshot_core_edge[crossing];
        if (header_edge + crossing >= response_ring_edge || lag < 0 || lag >= SNAPSHOT_LAG_BOUND)
          candidate_lag.delete(crossing);
        else if (probe == 0)
          candidate_lag[crossing] = lag;
        else if (candidate_lag.exists(crossing) && candidate_lag[crossing] != lag)
          candidate_lag.delete(crossing);
      end
    end

    if (candidate_lag.size() != 1) begin
      report_error($sformatf("u_pipe%0d: %0d crossings fit %0d counter reads, expected one", pipe,
                             candidate_lag.size(), probe));
      snapshot_crossing[pipe] = 0;
      snapshot_lag[pipe]      = 0;
      return;
    end
    void'(candidate_lag.first(crossing));
    snapshot_crossing[pipe] = crossing;
    snapshot_lag[pipe]      = candidate_lag[crossing];
    note($sformatf("u_pipe%0d: crossing at ring edge %0d after the header, snapshot %0d core edges later, from %0d reads",
                   pipe, snapshot_crossing[pipe], snapshot_lag[pipe], probe));
  endtask

  // Ring edges to wait from the start of a data scan, whose Update-DR comes
  // five TCK cycles later, to place the snapshot nearest the middle of the
  // window. The ring and TCK edges keep a fixed distance, so only every
  // fifth core edge or so can be reached.
  function automatic int snapshot_wait(int pipe, output longint offset);
    real    start_ns;
    real    update_ns;
    real    first_ring_ns;
    real    crossing_ns;
    longint best;
    int     best_wait;

    start_ns      = $realtime;
    update_ns     = start_ns + 5 * TCK_PERIOD_NS;
    first_ring_ns = RING_PHASE_NS + RING_PERIOD_NS * $ceil((start_ns - RING_PHASE_NS) / RING_PERIOD_NS);
    best          = 1 << 30;
    best_wait     = 0;
    for (int wait_edges = 0; wait_edges < 60; wait_edges++) begin
      crossing_ns = first_ring_ns + RING_PERIOD_NS * (wait_edges + 1 + snapshot_crossing[pipe]);
      offset      = core_edges_between(update_ns, crossing_ns) + snapshot_lag[pipe] - start_lag[pipe];
      if (offset >= SNAPSHOT_FIRST && offset <= SNAPSHOT_LAST
          && (2 * offset - SNAPSHOT_FIRST - SNAPSHOT_LAST) ** 2 < best) begin
        best      = (2 * offset - SNAPSHOT_FIRST - SNAPSHOT_LAST) ** 2;
        best_wait = wait_edges;
      end
    end
    crossing_ns = first_ring_ns + RING_PERIOD_NS * (best_wait + 1 + snapshot_crossing[pipe]);
    offset      = core_edges_between(update_ns, crossing_ns) + snapshot_lag[pipe] - start_lag[pipe];
    return best_wait;
  endfunction

  // BIST of an empty pipeline with a snapshot of one pipe open at its
  // start. Every lane is fed again during the test, so the first arrival
  // after it comes one edge after desc_ready rises. The models clear their
  // counters only at that arrival, so each pipe must see one before its own
  // snapshot run.
  task automatic snapshot_bist(input int pipe, input int trial, output bit landed);
    word_t  data;
    word_t  expected;
    longint header_edge;
    longint snapshot_edge;
    longint start_edge;
    longint ready_edge;
    longint expected_ready;
    longint offset;
    longint predicted;
    int     counter;
    int     ring_edges;
    logic [63:0] captured;

    drain(2000);
    counter  = busiest_counter(pipe, (pipe + trial) % 2);
    expected = models[pipe].counter_packets(counter);
    first_after[pipe] = -1;
    tap_instruction(IR_MBIST_CTRL);
    fork
      begin
        tap_data(64'h1, 1, captured);
        bist_requests.push_back(tap_update_edge);
      end
      begin
        ring_edges = snapshot_wait(pipe, predicted);
        ring_response_limit = 4000;
        snapshot_read(pipe, counter, 0, ring_edges, data, header_edge);
        ring_response_limit = 600;
      end
    join
    snapshot_edge = snapshot_core_edge[snapshot_crossing[pipe]] + snapshot_lag[pipe];
    start_edge    = tap_update_edge + start_lag[pipe];
    offset        = snapshot_edge - start_edge;
    landed        = offset >= SNAPSHOT_FIRST && offset <= SNAPSHOT_LAST;
    note($sformatf("u_pipe%0d: snapshot at edge %0d, %0d after the BIST start (%0d predicted)", pipe,
                   snapshot_edge, offset, predicted));

    run_cycles(400);
    set_lanes(1, TARGET_MIRROR, 0);
    while (cycle < start_edge + BIST_PAUSE_EDGES + 40)
      @(posedge core_clk);

    // Run length and snapshot data
    ready_edge = first_after[pipe] - 1;
    if (offset <= SNAPSHOT_LAST) begin
      expected_ready = start_edge + BIST_EMPTY_READY;
      if (snapshot_edge + SNAPSHOT_READY_EDGES > expected_ready)
        expected_ready = snapshot_edge + SNAPSHOT_READY_EDGES;
      if (ready_edge != expected_ready)
        report_error($sformatf("u_pipe%0d: desc_ready rose at e + %0d after a snapshot at e %s %0d, expected e + %0d",
                               pipe, ready_edge - start_edge, offset < 0 ? "-" : "+",
                               offset < 0 ? -offset : offset, expected_ready - start_edge));
      if (data !== expected)
        report_error($sformatf("u_pipe%0d counter %0d read before BIST returned %h, expected %h", pipe,
                               counter, data, expected));
    end else if (data !== '0) begin
      report_error($sformatf("u_pipe%0d counter %0d read through BIST returned %h, not 0", pipe, counter, data));
    end
    write_bist_run(1'b0, 1'b1);

    // Remaining words, from a new snapshot
    if (landed)
      for (int word = 1; word < 4; word++)
        ring_read(pipe_address(pipe, REG_COUNTER + 12'(counter * 4 + word)), data);
  endtask

  task automatic run_bist_snapshot();
    int runs;
    bit landed;

    watchdog_ns = 90000;
    power_on(1);
    tap_move(1'b0, 1);
    typical_traffic();
    configure_pipes('1, 1, 2048);
    set_lanes(1, TARGET_MIRROR, 0);
    run_cycles(300);

    // Crossing and snapshot lag of each pipe
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      measure_crossing(pipe);

    // Start edge of each pipe after the TAP update, one before its last arrival
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      longest_pause[pipe] = 0;
    write_bist_run(1'b1, 1'b0);
    bist_requests.push_back(tap_update_edge);
    run_cycles(BIST_PAUSE_EDGES + 60);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (longest_pause[pipe] != BIST_PAUSE_EDGES)
        report_error($sformatf("u_pipe%0d paused %0d edges for BIST under full-rate traffic, expected %0d",
                               pipe, longest_pause[pipe], BIST_PAUSE_EDGES));
      start_lag[pipe] = pause_start[pipe] - 1 - tap_update_edge;
    end
    write_bist_run(1'b0, 1'b1);
    note($sformatf("BIST start after the TAP update, per pipe %0p", start_lag));

    // One run per pipe, and a retry while runs remain for the pipes after it
    runs = 1;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      landed = 0;
      for (int trial = 0; !landed && (trial == 0 || runs + NUM_PIPES - pipe <= SNAPSHOT_RUNS); trial++) begin
        snapshot_bist(pipe, trial, landed);
        runs++;
      end
      if (!landed)
        report_error($sformatf("no snapshot of u_pipe%0d fell on its BIST start", pipe));
    end
    note($sformatf("%0d BIST runs", runs));
    drain(3000);
  endtask

  // ---------------------------------------------------------------------------
  // ring_reset_bist
  // ---------------------------------------------------------------------------

  localparam logic [11:0] WAITING_COUNTER = REG_COUNTER + 12'h004;
  localparam word_t       CAPACITY_VALUE  = 32'h0001_3df6;

  // Waits for the end of a BIST run in every pipe, then clears the run bit
  task automatic finish_bist();
    logic [BIST_STATUS_BITS-1:0] status;
    int                          polls;
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      read_bist_status(status);
      polls++;
    end while (status[7:0] !== 8'hff && polls < 20);
    if (status !== BIST_STATUS_BITS'(8'hff))
      report_error($sformatf("BIST did not end cleanly in every pipe: MBIST_STATUS %h", status));
    write_bist_run(1'b0, 1'b1);
  endtask

  // A counter read of u_pipe2 waits through BIST until a ring reset cuts it.
  // The next access of that pipe, sent during the same run, is served at
  // once: a read of PIPE_INFO, or a write of CAPACITY read back after it.
  task automatic ring_reset_in_bist(input bit write);
    word_t  data;
    longint latency;
    longint access_edge;

    write_bist_run(1'b1, 1'b0);
    bist_requests.push_back(tap_update_edge);
    run_cycles(200);
    queue_request(1'b0, pipe_address(2, WAITING_COUNTER), '0, TAG_REQUEST);
    run_cycles(300);
    if (!request_open || request_header[15:0] != pipe_address(2, WAITING_COUNTER))
      report_error("the counter read of u_pipe2 is not waiting when the ring reset comes");
    ring_reset_pulse(RING_RESET_CYCLES);
    repeat (8)
      @(posedge ring_clk);

    // A late answer still arrives within the limit, so the bound check sees it
    ring_response_limit = 4000;
    if (write) begin
      set_capacity(2, 0, 7, int'(CAPACITY_VALUE));
      latency     = response_edge - request_edge;
      access_edge = request_core_edge;
      ring_read(pipe_address(2, REG_CAPACITY + 12'(NUM_QUEUES - 1)), data);
      if (data !== CAPACITY_VALUE)
        report_error($sformatf("CAPACITY of u_pipe2 port 0 queue 7 reads %h after its write, expected %h",
                               data, CAPACITY_VALUE));
    end else begin
      ring_read(pipe_address(2, REG_PIPE_INFO), data);
      latency     = response_edge - request_edge;
      access_edge = request_core_edge;
      if (data !== word_t'(HIST_BINS))
        report_error($sformatf("PIPE_INFO of u_pipe2 reads %h after the ring reset, expected %h", data,
                               word_t'(HIST_BINS)));
    end
    ring_response_limit = 600;
    if (latency > RING_RESPONSE_BOUND)
      report_error($sformatf("%s of u_pipe2 after the ring reset answered after %0d ring cycles, bound %0d",
                             write ? "CAPACITY write" : "PIPE_INFO read", latency, RING_RESPONSE_BOUND));
    if (access_edge >= bist_requests[bist_requests.size()-1] + BIST_DRAIN_EDGES)
      report_error("the access after the ring reset was not made during BIST");
    note($sformatf("%s after the ring reset answered in %0d ring cycles", write ? "write" : "read", latency));
    finish_bist();
  endtask

  task automatic run_ring_reset_bist();
    watchdog_ns = 30000;
    power_on(1);

    // Arming after a core reset
    core_reset_pulse(CORE_RESET_CYCLES);
    tap_trst(TRST_CYCLES);
    tap_move(1'b1, 5);
    tap_move(1'b0, 1);

    typical_traffic();
    set_lanes(1, TARGET_MIRROR, 0);
    configure_pipes(8'b0000_0100, 2, 2048);
    run_cycles(300);

    ring_reset_in_bist(1'b0);
    run_cycles(200);
    ring_reset_in_bist(1'b1);
    drain(3000);
  endtask

  // ---------------------------------------------------------------------------
  // tap_stopped_trst
  // ---------------------------------------------------------------------------

  // Counter of a pipe under traffic, which reads 0 only if it was cleared
  task automatic expect_counting(input int pipe);
    word_t data;
    int    counter;
    counter = busiest_counter(pipe, 0);
    ring_read(pipe_address(pipe, REG_COUNTER + 12'(counter * 4)), data);
    if (models[pipe].counter_packets(counter) > 0 && data === '0)
      report_error($sformatf("u_pipe%0d counter %0d reads 0: cleared under traffic", pipe, counter));
  endtask

  task automatic expect_no_bist(input string where);
    logic [BIST_STATUS_BITS-1:0] status;
    tap_instruction(IR_MBIST_STATUS);
    read_bist_status(status);
    if (status !== '0)
      report_error($sformatf("MBIST_STATUS %h %s: a BIST ran", status, where));
  endtask

  // A TRST pulse given with TCK stopped leaves the TAP as it was and must
  // not arm BIST. The first part starts from the TAP's power-up state, which
  // TCK then leaves with TMS and TDI high. A four-state start leaves that
  // state unknown until a TRST pulse on a running TCK. The second part
  // gives the pulse with the TAP resting in Test-Logic-Reset and then sets
  // the run bit.
  task automatic run_tap_stopped_trst();
    bit tdo;

    watchdog_ns = 40000;
    tap_tdi = 1'b1;
    power_on(0);

    // TRST rises after the core reset, with TCK still stopped
    run_cycles(8);
    #0.31ns;
    tap_trst_n = 1'b1;

    configure_pipes(8'b0100_0010, 2, 2048);
    typical_traffic();
    set_lanes(1, TARGET_MIRROR, 0);
    run_cycles(300);
    expect_full_rate("after TRST with TCK stopped", 400);

    // TCK starts with TMS and TDI high
    tck_running = 1;
    repeat (6)
      tap_step(1'b1, 1'b1, tdo);
    expect_full_rate("TCK started after TRST with TCK stopped", BIST_PAUSE_EDGES + 200);

    // A TRST pulse on TCK makes the TAP known, and BIST status is kept
    tap_trst(TRST_CYCLES);
    tap_move(1'b1, 5);
    tdo_checked = 1;
    tap_move(1'b0, 1);
    expect_no_bist("after TCK started");
    expect_counting(1);

    // Second part, with the TAP in Test-Logic-Reset
    tap_move(1'b1, 5);
    core_reset_pulse(CORE_RESET_CYCLES);
    run_cycles(INIT_EDGES + RESET_REACH);
    tck_running = 0;
    tdo_checked = 0;
    #(2 * TCK_PERIOD_NS * 1ns);
    tap_trst_n = 1'b0;
    #(4 * TCK_PERIOD_NS * 1ns);
    tap_trst_n = 1'b1;
    configure_pipes(8'b0100_0010, 2, 2048);
    run_cycles(200);

    tck_running = 1;
    tap_move(1'b1, 5);
    tdo_checked = 1;
    tap_move(1'b0, 1);
    write_bist_run(1'b1, 1'b0);
    expect_full_rate("run bit set after TRST with TCK stopped", BIST_PAUSE_EDGES + 200);
    expect_no_bist("after the run bit was set");
    expect_counting(6);
    write_bist_run(1'b0, 1'b1);
    drain(3000);
  endtask

  // ---------------------------------------------------------------------------
  // End of every run
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    int never;
    if (lanes_holding() || outstanding > 0)
      drain(3000);
    run_cycles(MODEL_DELAY + DECISION_OFFSET + 8);
    never = 0;
    foreach (sent[handle])
      if (!sent[handle].lossable)
        never++;
    if (never > 0)
      report_error($sformatf("%0d descriptors taken by the top were never decided", never));
    foreach (models[pipe]) begin
      if (!models[pipe].quiet())
        report_error($sformatf("model of u_pipe%0d still holds work at the end", pipe));
      if (models[pipe].decisions != pipe_decisions[pipe])
        report_error($sformatf("model of u_pipe%0d judged %0d of %0d decisions", pipe,
                               models[pipe].decisions, pipe_decisions[pipe]));
    end
    errors += model_errors();
    note($sformatf("%0d decisions (%0d drops), per pipe %0p, distributor latency %0d to %0d edges, %0d releases",
                   decisions_total, drops_total, pipe_decisions, latency_low, latency_high, releases_sent));
    note($sformatf("%0d ring responses, longest %0d ring cycles; %0d TDO samples outside shift states",
                   responses, response_latency_high, tdo_samples));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask
