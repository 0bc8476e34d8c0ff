// -----------------------------------------------------------------------------
// kt_top_scoreboard.svh  Decision checks and per-pipe reference models
// -----------------------------------------------------------------------------

  // The model of each pipe is stepped MODEL_DELAY edges behind the pins, by
  // which time every arrival at that edge is known from its decision.
  localparam int MODEL_DELAY = 24;
  localparam int TRACE_DEPTH = 64;

  // Core reset seen from the top pins. A partition takes no descriptor later
  // than RESET_REACH edges after the first edge that samples core_rst_n low,
  // and none before INIT_EDGES after the first edge that samples it high
  // (two synchronizer stages, then the 32-cycle counter clear).
  localparam int RESET_REACH     = 16;
  localparam int INIT_EDGES      = 2 + CLEAR_CYCLES - 1;
  localparam int MODEL_RESET_LAG = RESET_REACH + DECISION_OFFSET;

  // BIST runs March C- over 128 words at least, so no partition takes a
  // descriptor from BIST_REACH edges after the run request (synchronizer,
  // arming, repeaters and drain) until BIST_QUIET_EDGES.
  localparam int BIST_REACH       = 64;
  localparam int BIST_QUIET_EDGES = 640;

  // Bounds of the specification: a lane's desc_ready rises within 16 edges
  // of the core_rst_n pin, a partition's within 48 edges of its own reset
  // pin, and a BIST run takes at most 16,384 cycles.
  localparam int LANE_READY_BOUND = 16;
  localparam int PIPE_INIT_BOUND  = 48;
  localparam int BIST_BOUND       = 16384;

  // A partition's bist_done rises BIST_DRAIN_EDGES after the last descriptor
  // it took, when that was less than 11 edges before the start, and its
  // desc_ready BIST_INIT_EDGES later. Under full-rate traffic its decisions
  // therefore pause for BIST_PAUSE_EDGES.
  localparam int BIST_DRAIN_EDGES = 3601;
  localparam int BIST_INIT_EDGES  = 35;
  localparam int BIST_PAUSE_EDGES = BIST_DRAIN_EDGES + BIST_INIT_EDGES + 1;

  kt_pipe_model models [NUM_PIPES];

  // ---------------------------------------------------------------------------
  // Pin trace of each partition, by edge modulo TRACE_DEPTH
  // ---------------------------------------------------------------------------

  bit    trace_arrival_valid [NUM_PIPES][TRACE_DEPTH];
  desc_t trace_arrival       [NUM_PIPES][TRACE_DEPTH];
  bit    trace_dec_valid     [NUM_PIPES][TRACE_DEPTH];
  dec_t  trace_dec           [NUM_PIPES][TRACE_DEPTH];
  bit    trace_occ_valid     [NUM_PIPES][TRACE_DEPTH];
  occ_t  trace_occ           [NUM_PIPES][TRACE_DEPTH];

  // Core resets and BIST runs, as edges of the bench
  typedef struct {
    longint assert_edge;
    longint release_edge;
  } reset_episode_t;

  reset_episode_t core_resets [$];
  longint         bist_requests [$];

  bit     model_reset_previous [NUM_PIPES];
  bit     model_waiting        [NUM_PIPES];
  longint model_wait_limit     [NUM_PIPES];

  // Ring accesses handed to a model at the edge they happened
  typedef struct {
    longint edge_index;
    int     kind;
    bit     write;
    int     address;
    word_t  data;
    bit     counter;
  } model_event_t;

  localparam int EVENT_BEGIN = 0;
  localparam int EVENT_END   = 1;
  localparam int EVENT_ABORT = 2;

  model_event_t model_events [NUM_PIPES][$];

  // Directed descriptors whose decision a run waits for
  dec_t   watched_decision [int unsigned];
  longint watched_arrival  [int unsigned];

  // Statistics
  longint pipe_decisions [NUM_PIPES];
  longint decisions_total;
  longint drops_total;
  longint last_arrival   [NUM_PIPES];
  longint longest_pause  [NUM_PIPES];
  longint pause_start    [NUM_PIPES];
  longint first_after    [NUM_PIPES];
  bit     bist_overrun   [NUM_PIPES];
  int     latency_low;
  int     latency_high;

  // Every piece of bench state is set here, since gate-level runs start
  // the bench's own variables at random values
  function automatic void create_models();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      models[pipe]               = new($sformatf("u_pipe%0d", pipe));
      model_reset_previous[pipe] = 1;
      model_waiting[pipe]        = 0;
      model_wait_limit[pipe]     = 0;
      model_events[pipe].delete();
      last_arrival[pipe]         = -1;
      longest_pause[pipe]        = 0;
      pause_start[pipe]          = -1;
      first_after[pipe]          = -1;
      bist_overrun[pipe]         = 0;
      pipe_decisions[pipe]       = 0;
      buffer_accept_from[pipe]   = 0;
      for (int slot = 0; slot < TRACE_DEPTH; slot++) begin
        trace_arrival_valid[pipe][slot] = 0;
        trace_arrival[pipe][slot]       = '0;
        trace_dec_valid[pipe][slot]     = 0;
        trace_dec[pipe][slot]           = '0;
        trace_occ_valid[pipe][slot]     = 0;
        trace_occ[pipe][slot]           = '0;
      end
    end
    core_resets.delete();
    bist_requests.delete();
    decisions_total  = 0;
    drops_total      = 0;
    window_open      = 0;
    window_cycles    = 0;
    window_decisions = 0;
    latency_low      = 1 << 30;
    latency_high     = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Decision pins
  // ---------------------------------------------------------------------------

  function automatic void sample_pipe(int pipe);
    int   slot;
    bit   valid;
    dec_t word;

    slot  = int'((cycle - 1) % TRACE_DEPTH);
    valid = bench_live && dec_valid[pipe] === 1'b1;
    word  = dec_data[pipe*DEC_BITS +: DEC_BITS];
    trace_dec_valid[pipe][slot] = valid;
    trace_dec[pipe][slot]       = word;
    slot = int'(cycle % TRACE_DEPTH);
    trace_occ_valid[pipe][slot] = bench_live && occ_valid[pipe] === 1'b1;
    trace_occ[pipe][slot]       = occ_data[pipe*OCC_BITS +: OCC_BITS];
    if (valid)
      take_decision(pipe, word);
  endfunction

  // Where a partition must not take a descriptor: after the reach of a core
  // reset and before the end of its init
  function automatic bit arrival_in_reset(longint arrival, output longint release_edge);
    foreach (core_resets[i]) begin
      release_edge = core_resets[i].release_edge;
      if (arrival >= core_resets[i].assert_edge + RESET_REACH
          && (release_edge < 0 || arrival < release_edge + INIT_EDGES))
        return 1;
    end
    return 0;
  endfunction

  function automatic void take_decision(int pipe, dec_t word);
    longint      arrival;
    longint      release_edge;
    int unsigned handle;
    int unsigned head;
    int          position;
    sent_t       record;
    int          slot;
    dec_t        copied;

    arrival = cycle - DECISION_OFFSET;
    handle  = word[DEC_HANDLE_LSB +: HANDLE_BITS];
    pipe_decisions[pipe]++;
    decisions_total++;
    if (arrival <= last_arrival[pipe])
      report_error($sformatf("u_pipe%0d: two decisions for edge %0d", pipe, arrival));
    if (last_arrival[pipe] >= 0 && arrival - last_arrival[pipe] > longest_pause[pipe]) begin
      longest_pause[pipe] = arrival - last_arrival[pipe];
      pause_start[pipe]   = last_arrival[pipe];
    end
    last_arrival[pipe] = arrival;
    foreach (bist_requests[i])
      if (arrival >= bist_requests[i] + BIST_REACH && arrival < bist_requests[i] + BIST_QUIET_EDGES
          && !bist_overrun[pipe]) begin
        report_error($sformatf("u_pipe%0d took a descriptor at edge %0d, %0d edges after the BIST request",
                               pipe, arrival, arrival - bist_requests[i]));
        bist_overrun[pipe] = 1;
      end
    if (word[DEC_DROP_BIT])
      drops_total++;
    if (first_after[pipe] < 0 && core_resets.size() > 1
        && core_resets[core_resets.size()-1].release_edge >= 0
        && arrival >= core_resets[core_resets.size()-1].release_edge)
      first_after[pipe] = arrival;
    if (first_after[pipe] < 0 && bist_requests.size() > 0
        && arrival >= bist_requests[bist_requests.size()-1] + BIST_QUIET_EDGES)
      first_after[pipe] = arrival;
    if (arrival_in_reset(arrival, release_edge))
      report_error($sformatf("u_pipe%0d took a descriptor at edge %0d, inside a core reset or its init (release edge %0d)",
                             pipe, arrival, release_edge));
    if (!sent.exists(handle)) begin
      report_error($sformatf("u_pipe%0d: decision for a handle never sent or decided twice: %s",
                             pipe, dec_text(word)));
      return;
    end
    record = sent[handle];
    sent.delete(handle);
    if (watched_arrival.exists(handle)) begin
      watched_decision[handle] = word;
      watched_arrival[handle]  = arrival;
    end

    // Routing and copied fields
    if (record.pipe != pipe)
      report_error($sformatf("handle %h from lane %0d for pipe %0d decided by u_pipe%0d",
                             handle, record.lane, record.pipe, pipe));
    copied = make_dec(word[DEC_DROP_BIT], int'(word[DEC_QUEUE_LSB +: 3]), record.word);
    if (copied != word)
      report_error($sformatf("u_pipe%0d: fields not copied: seen %s, sent port %0d length %0d",
                             pipe, dec_text(word), desc_port(record.word), desc_length(record.word)));

    // Order per lane and pipe: earlier descriptors still waiting were lost or
    // overtaken, unless a core reset may have discarded them
    position = -1;
    foreach (pair_order[record.lane][record.pipe][i])
      if (pair_order[record.lane][record.pipe][i] == handle) begin
        position = i;
        break;
      end
    for (int i = 0; i < position; i++) begin
      head = pair_order[record.lane][record.pipe].pop_front();
      if (!sent.exists(head))
        continue;
      if (!sent[head].lossable) begin
        report_error($sformatf("lane %0d to pipe %0d: handle %h overtaken by %h, lost or out of order",
                               record.lane, record.pipe, head, handle));
        outstanding--;
      end
      sent.delete(head);
    end
    if (position >= 0)
      void'(pair_order[record.lane][record.pipe].pop_front());

    // Descriptors held across a core reset are discarded with the distributor
    if (record.lossable) begin
      release_edge = core_resets[record.reset_index].release_edge;
      if (release_edge >= 0 && arrival >= release_edge + INIT_EDGES)
        report_error($sformatf("handle %h taken before a core reset reached u_pipe%0d after it (edge %0d)",
                               handle, pipe, arrival));
    end else begin
      outstanding--;
    end
    if (arrival <= record.accept_edge)
      report_error($sformatf("handle %h reached u_pipe%0d at edge %0d, not after its lane took it at %0d",
                             handle, pipe, arrival, record.accept_edge));
    if (int'(arrival - record.accept_edge) < latency_low)
      latency_low = int'(arrival - record.accept_edge);
    if (int'(arrival - record.accept_edge) > latency_high)
      latency_high = int'(arrival - record.accept_edge);

    slot = int'(arrival % TRACE_DEPTH);
    trace_arrival_valid[pipe][slot] = 1;
    trace_arrival[pipe][slot]       = record.word;
    buffer_packet(pipe, arrival, word);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference models on the reconstructed pin trace
  // ---------------------------------------------------------------------------

  // The partition's reset pin as the model sees it: low from after the last
  // decision a reset can leave, until the end of the counter clear
  function automatic bit model_reset_low(longint edge_index);
    foreach (core_resets[i])
      if (edge_index >= core_resets[i].assert_edge + MODEL_RESET_LAG
          && (core_resets[i].release_edge < 0 || edge_index < core_resets[i].release_edge + INIT_EDGES))
        return 1;
    return 0;
  endfunction

  function automatic bit model_bist_edge(longint edge_index);
    foreach (bist_requests[i])
      if (edge_index == bist_requests[i] + BIST_QUIET_EDGES)
        return 1;
    return 0;
  endfunction

  // desc_ready is rebuilt from the arrivals: low through init and BIST until
  // the first arrival after them. Init ends by RESET_REACH edges after the
  // rebuilt reset pin rises even with no arrival, so that releases to an
  // idle pipe count from then on. A counter read that waited through BIST
  // is answered only after the init that follows it, so its response ends
  // BIST for the model too.
  function automatic void step_model(int pipe);
    longint edge_index;
    int     slot;
    bit     reset_n;
    bit     bist_run;
    bit     ready;
    bit     arrival_valid;

    edge_index = cycle - MODEL_DELAY;
    if (edge_index < 1)
      return;
    slot          = int'(edge_index % TRACE_DEPTH);
    reset_n       = !model_reset_low(edge_index);
    bist_run      = reset_n && model_bist_edge(edge_index);
    arrival_valid = trace_arrival_valid[pipe][slot];
    if (reset_n && !model_reset_previous[pipe]) begin
      model_waiting[pipe]    = 1;
      model_wait_limit[pipe] = edge_index + RESET_REACH;
    end
    if (bist_run) begin
      model_waiting[pipe]    = 1;
      model_wait_limit[pipe] = 64'h7fff_ffff_ffff_ffff;
    end
    if (edge_index >= model_wait_limit[pipe])
      model_waiting[pipe] = 0;
    foreach (model_events[pipe][i])
      if (model_events[pipe][i].edge_index == edge_index && model_events[pipe][i].kind == EVENT_END
          && model_events[pipe][i].counter && reset_n)
        model_waiting[pipe] = 0;
    model_reset_previous[pipe] = reset_n;
    ready = reset_n && (!model_waiting[pipe] || arrival_valid);
    if (arrival_valid)
      model_waiting[pipe] = 0;

    models[pipe].step(reset_n, bist_run, ready, arrival_valid, trace_arrival[pipe][slot],
                      trace_occ_valid[pipe][slot], trace_occ[pipe][slot]);
    void'(models[pipe].check(trace_dec_valid[pipe][slot], trace_dec[pipe][slot]));
    trace_arrival_valid[pipe][slot] = 0;

    while (model_events[pipe].size() > 0 && model_events[pipe][0].edge_index <= edge_index) begin
      case (model_events[pipe][0].kind)
        EVENT_BEGIN: models[pipe].ring_begin(model_events[pipe][0].write,
                                             model_events[pipe][0].address,
                                             model_events[pipe][0].data);
        EVENT_END:   models[pipe].ring_end(model_events[pipe][0].data);
        default:     models[pipe].ring_abort();
      endcase
      void'(model_events[pipe].pop_front());
    end
  endfunction

  function automatic void model_event(int pipe, int kind, bit write, int address, word_t data,
                                      bit counter = 0);
    model_events[pipe].push_back('{cycle, kind, write, address, data, counter});
  endfunction

  function automatic int model_errors();
    int count;
    count = 0;
    foreach (models[pipe])
      count += models[pipe].errors;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Throughput
  // ---------------------------------------------------------------------------

  bit     window_open;
  longint window_cycles;
  longint window_decisions;
  longint window_drops;
  longint window_start_ns;
  longint window_end_ns;

  function automatic void count_throughput();
    if (!window_open)
      return;
    window_cycles++;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (dec_valid[pipe] === 1'b1) begin
        window_decisions++;
        if (dec_data[pipe*DEC_BITS + DEC_DROP_BIT])
          window_drops++;
      end
  endfunction

  task automatic measure_throughput(input int cycles, output real per_cycle);
    @(posedge core_clk);
    window_decisions = 0;
    window_drops     = 0;
    window_cycles    = 0;
    window_start_ns  = longint'($time);
    window_open      = 1;
    repeat (cycles)
      @(posedge core_clk);
    window_open   = 0;
    window_end_ns = longint'($time);
    per_cycle     = real'(window_decisions) / real'(window_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  // Stops the lanes and waits until every descriptor taken is decided, the
  // releases owed are sent and the models have judged everything.
  task automatic drain(input int limit_cycles);
    int waited;
    set_lanes(0, -1, 0);
    waited = 0;
    while ((lanes_holding() || outstanding > 0) && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (lanes_holding() || outstanding > 0)
      report_error($sformatf("drain: %0d descriptors taken and not decided after %0d cycles%s",
                             outstanding, limit_cycles,
                             lanes_holding() ? ", lanes still held" : ""));
    while (buffered_packets() > 0 && release_enable && waited < 4 * limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (MODEL_DELAY + DECISION_OFFSET + 4)
      @(posedge core_clk);
  endtask
