// -----------------------------------------------------------------------------
// kurtatsch_pipe_tb.sv  Self-checking partition testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module kurtatsch_pipe_tb;

  import kurtatsch_pkg::*;
  import kt_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic                        core_clk       = 1'b0;
  logic                        ring_clk       = 1'b0;
  logic                        core_rst_n     = 1'b0;
  logic                        ring_rst_n     = 1'b0;
  logic                        test_mode      = 1'b0;
  logic                        scan_en        = 1'b0;
  logic [PIPE_SCAN_CHAINS-1:0] scan_in        = '0;
  logic [PIPE_SCAN_CHAINS-1:0] scan_out;
  logic                        desc_valid     = 1'b0;
  logic [DESC_BITS-1:0]        desc_data      = '0;
  logic                        desc_ready;
  logic                        dec_valid;
  logic [DEC_BITS-1:0]         dec_data;
  logic                        occ_valid      = 1'b0;
  logic [OCC_BITS-1:0]         occ_data       = '0;
  logic                        ring_in_valid  = 1'b0;
  logic [RING_BITS-1:0]        ring_in_data   = '0;
  logic                        ring_out_valid;
  logic [RING_BITS-1:0]        ring_out_data;
  logic                        bist_run       = 1'b0;
  logic                        bist_done;
  logic [3:0]                  bist_fail;

  kurtatsch_pipe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .ring_out_data  (ring_out_data),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  localparam int RING_TIMEOUT     = 400;
  localparam int RING_LIMIT       = 64;
  localparam int BIST_LIMIT       = 16384;
  localparam int BIST_TIMEOUT     = 20000;
  localparam int BIST_EDGES       = 3590;
  localparam int BIST_DRAIN_EDGES = 3601;
  localparam int BIST_INIT_EDGES  = 35;
  localparam int INIT_LIMIT       = 48;
  localparam int WATCHDOG_US      = 800;

  string         test_name;
  int            seed;
  real           period_ns;
  int            bench_errors;
  bit            verbose;
  kt_pipe_model  model;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Edges are whole picoseconds so that the period holds to 1 ps
  initial begin
    int period_ps;
    int high_ps;
    period_ns = 0.833;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(high_ps * 1ps);
      core_clk = 1'b1;
      #((period_ps - high_ps) * 1ps);
      core_clk = 1'b0;
    end
  end

  // Ring clock with a seed-dependent phase against core_clk
  initial begin
    int start_ps;
    int ring_seed;
    ring_seed = 1;
    void'($value$plusargs("seed=%d", ring_seed));
    start_ps = 137 + (ring_seed * 997) % 3700;
    #(start_ps * 1ps);
    forever begin
      ring_clk = 1'b1;
      #2ns;
      ring_clk = 1'b0;
      #2ns;
    end
  end

  initial begin
    #(WATCHDOG_US * 1us);
    $display("BENCH FAIL watchdog expired in run %s", test_name);
    $finish;
  end

  function automatic void error(string text);
    bench_errors++;
    if (bench_errors <= 30)
      $display("ERROR %0t core edge %0d: %s", $time, core_count, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Core-domain stimulus and checks
  // ---------------------------------------------------------------------------

  // The core process alone drives the core-domain pins. Tests steer it through
  // the variables below, so every pin value it hands to the model is exactly
  // what the partition sampled.

  typedef enum {RUN, RESET, INIT, BIST, BIST_INIT} phase_t;

  typedef struct {
    occ_t update;
    int   due;
  } packet_t;

  // Traffic
  bit           traffic;
  int           traffic_port;
  int           rank_low;
  int           rank_high;
  int           length_low;
  int           length_high;
  int           zero_percent;
  desc_t        scripted [$];
  int           handle;

  // Releases
  bit           releases;
  int           release_percent;
  int           delay_low;
  int           delay_high;
  packet_t      outstanding [$];
  occ_t         injected [$];

  // Resets and BIST requests
  int           reset_start;
  int           reset_length;
  bit           bist_request;

  // Observed state
  int           core_count;
  phase_t       phase;
  int           phase_edge;
  bit           ready_previous;
  bit           bist_previous;
  bit           done_previous;
  int           ready_low_run;
  int           decisions_seen;
  int           enqueues_seen;
  int           drops_seen;
  int           bist_runs;
  int           snapshots;
  int           held_counter;
  int           access_cycles;
  int           init_cycles;
  int           open_edge;
  int           bist_edge;
  int           bist_cycles;
  int           last_accept;
  bit           bist_timed;
  bit           ring_pending;
  logic [3:0]   bist_expected;
  logic [3:0]   bist_result;
  bit           disturbed;
  bit           done_cleared;
  int           window_start;
  int           window_decisions;
  bit           window_open;

  function automatic desc_t random_descriptor();
    int port;
    int length;
    port   = (traffic_port < 0) ? int'($urandom_range(1, 0)) : traffic_port;
    length = int'($urandom_range(length_high, length_low));
    if (int'($urandom_range(99, 0)) < zero_percent)
      length = 0;
    handle++;
    return make_desc(0, port, int'($urandom_range(rank_high, rank_low)), length, handle);
  endfunction

  // Edges from a BIST start to bist_done. A descriptor taken less than 11
  // edges before the start, or at the edge after it, lengthens the drain.
  function automatic int bist_length(int accept_offset);
    return (accept_offset + BIST_DRAIN_EDGES > BIST_EDGES) ? accept_offset + BIST_DRAIN_EDGES : BIST_EDGES;
  endfunction

  always @(negedge core_clk) begin
    bit     accepted;
    bit     rst_applied;
    bit     bist_applied;
    bit     ready_now;
    bit     done_now;
    packet_t packet;
    int     next_edge;

    core_count++;
    rst_applied  = core_rst_n;
    bist_applied = bist_run;
    ready_now    = desc_ready;
    done_now     = bist_done;
    accepted     = desc_valid && ready_previous;
    if (accepted)
      last_accept = core_count;

    // Model step and decision check
    model.step(rst_applied, bist_applied, ready_previous, desc_valid, desc_data, occ_valid, occ_data);
    void'(model.check(dec_valid, dec_data));

    // Phase and desc_ready rules
    case (phase)
      RUN, BIST, BIST_INIT, INIT: if (!rst_applied) begin
        phase      = RESET;
        phase_edge = core_count;
      end
      default: ;
    endcase
    case (phase)
      // The partition registers its reset pin once, so every effect of
      // the first low edge shows in the registers loaded one edge later.
      RESET: begin
        held_counter = -1;
        bist_result  = '0;
        if (rst_applied) begin
          phase      = INIT;
          phase_edge = core_count;
          outstanding.delete();
        end else if (core_count > phase_edge) begin
          if (ready_now)
            error("desc_ready high during core reset");
          if (bist_done || bist_fail != 0)
            error("BIST status not cleared by core reset");
        end
      end
      INIT: begin
        if (bist_fail != bist_result)
          error($sformatf("bist_fail %b during init, expected %b", bist_fail, bist_result));
        if (bist_applied && !bist_previous) begin
          phase        = BIST;
          phase_edge   = core_count;
          done_cleared = 0;
          bist_timed   = 0;
        end else if (ready_now) begin
          init_cycles = core_count - phase_edge;
          if (init_cycles < CLEAR_CYCLES - 1)
            error($sformatf("desc_ready rose %0d edges after core reset, before the counter clear", init_cycles));
          if (init_cycles > INIT_LIMIT)
            error($sformatf("desc_ready rose %0d edges after core reset", init_cycles));
          phase     = RUN;
          open_edge = core_count;
        end else if (core_count == phase_edge + INIT_LIMIT + 1)
          error("desc_ready did not rise after core reset");
        if (done_now && phase == INIT)
          error("bist_done high during init");
      end
      RUN: begin
        if (bist_applied && !bist_previous) begin
          phase        = BIST;
          phase_edge   = core_count;
          done_cleared = 0;
          bist_timed   = !ring_pending;
          if (verbose)
            $display("BIST start at edge %0d, bist_done %0d", core_count, done_now);
        end else begin
          if (!ready_now)
            ready_low_run++;
          if (done_now && !done_previous)
            error("bist_done rose with no BIST started");
          if (bist_fail != bist_result)
            error($sformatf("bist_fail %b changed from %b with no BIST started", bist_fail, bist_result));
        end
      end
      BIST: begin
        if (core_count >= phase_edge + 2 && ready_now)
          error("desc_ready high during BIST");
        if (!done_now && !done_cleared && verbose)
          $display("bist_done low at edge %0d", core_count);
        if (!done_now)
          done_cleared = 1;
        else if (core_count == phase_edge + 2)
          error("bist_done not cleared by the BIST start");
        if (core_count == phase_edge + 1 && bist_fail != 0)
          error($sformatf("bist_fail %b not cleared by the BIST start", bist_fail));
        if (core_count > phase_edge + 2 && done_now && done_cleared) begin
          if (bist_fail != bist_expected)
            error($sformatf("bist_fail %b, expected %b", bist_fail, bist_expected));
          if (bist_timed && core_count - phase_edge != bist_length(last_accept - phase_edge))
            error($sformatf("bist_done rose %0d edges after the start, expected %0d, last descriptor at %0d",
                            core_count - phase_edge, bist_length(last_accept - phase_edge),
                            last_accept - phase_edge));
          phase       = BIST_INIT;
          bist_edge   = phase_edge;
          phase_edge  = core_count;
          bist_result = bist_fail;
        end
        if (core_count == phase_edge + BIST_TIMEOUT)
          error("BIST did not finish");
      end
      BIST_INIT: begin
        if (!done_now)
          error("bist_done fell before the next start");
        if (bist_fail != bist_result)
          error($sformatf("bist_fail %b changed from %b after bist_done", bist_fail, bist_result));
        if (ready_now) begin
          init_cycles = core_count - phase_edge;
          bist_cycles = core_count - bist_edge;
          if (init_cycles < CLEAR_CYCLES - 1)
            error($sformatf("desc_ready rose %0d edges after bist_done, before the counter clear", init_cycles));
          if (bist_timed && init_cycles != BIST_INIT_EDGES)
            error($sformatf("desc_ready rose %0d edges after bist_done, expected %0d", init_cycles, BIST_INIT_EDGES));
          if (bist_cycles > BIST_LIMIT)
            error($sformatf("BIST took %0d edges", bist_cycles));
          phase        = RUN;
          held_counter = -1;
          bist_runs++;
        end else if (core_count == phase_edge + BIST_TIMEOUT)
          error("desc_ready did not rise after BIST");
      end
      default: ;
    endcase
    bist_previous = bist_applied;
    done_previous = done_now;
    if (phase != RUN)
      disturbed = 1;

    // Decisions: statistics and the packet buffer
    if (dec_valid) begin
      decisions_seen++;
      if (dec_data[DEC_DROP_BIT])
        drops_seen++;
      else begin
        enqueues_seen++;
        if (phase != RESET) begin
          packet.update = make_occ(int'(dec_data[DEC_PORT_BIT]), int'(dec_data[DEC_QUEUE_LSB +: 3]),
                                   int'(dec_data[DEC_LENGTH_LSB +: LENGTH_BITS]));
          packet.due    = core_count + int'($urandom_range(delay_high, delay_low));
          outstanding.push_back(packet);
        end
      end
      if (window_open)
        window_decisions++;
    end
    ready_previous = ready_now;

    // Next edge's reset and BIST pins
    next_edge  = core_count + 1;
    core_rst_n = !(reset_start >= 0 && next_edge >= reset_start && next_edge < reset_start + reset_length);
    bist_run   = bist_request;

    // Next descriptor, held until accepted
    if (accepted || !desc_valid) begin
      if (scripted.size() > 0) begin
        desc_valid = 1'b1;
        desc_data  = scripted.pop_front();
      end else if (traffic) begin
        desc_valid = 1'b1;
        desc_data  = random_descriptor();
      end else begin
        desc_valid = 1'b0;
        desc_data  = '0;
      end
    end

    // Next release, none while the partition would discard it
    occ_valid = 1'b0;
    occ_data  = '0;
    if (core_rst_n && phase != RESET && phase != INIT) begin
      if (injected.size() > 0) begin
        occ_valid = 1'b1;
        occ_data  = injected.pop_front();
      end else if (releases && outstanding.size() > 0 && outstanding[0].due <= core_count
                   && int'($urandom_range(99, 0)) < release_percent) begin
        packet    = outstanding.pop_front();
        occ_valid = 1'b1;
        occ_data  = packet.update;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ring monitor
  // ---------------------------------------------------------------------------

  typedef struct {
    word_t header;
    word_t data;
    int    cycle;
    int    ring;
  } message_t;

  message_t responses [$];
  message_t forwarded [$];
  bit       ring_reset_sampled;
  int       ring_reset_cycles;
  bit       beat_odd;
  word_t    beat_header;
  int       beat_edge;
  int       ring_count;
  int       ring_edge;

  always @(posedge ring_clk) begin
    ring_reset_sampled <= !ring_rst_n;
    ring_edge++;
  end

  always @(negedge ring_clk) begin
    ring_count++;
    if (ring_reset_sampled) begin
      beat_odd = 1'b0;
      ring_reset_cycles++;
      if (ring_reset_cycles >= 2 && ring_out_valid)
        error("ring_out_valid high during ring reset");
    end else if (ring_out_valid) begin
      ring_reset_cycles = 0;
      if (!beat_odd) begin
        beat_header = ring_out_data;
        beat_edge   = ring_edge;
        beat_odd    = 1'b1;
      end else begin
        if (beat_edge != ring_edge - 1)
          error("ring message beats not on consecutive cycles");
        if (beat_header[RING_RESPONSE_BIT] && beat_header[RING_TARGET_LSB +: 4] == 0)
          responses.push_back('{beat_header, ring_out_data, core_count, beat_edge});
        else
          forwarded.push_back('{beat_header, ring_out_data, core_count, beat_edge});
        beat_odd = 1'b0;
      end
    end else begin
      ring_reset_cycles = 0;
      if (beat_odd)
        error($sformatf("ring message %h cut after its header", beat_header));
      beat_odd = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring accesses
  // ---------------------------------------------------------------------------


  function automatic word_t request_header(bit write, int hop, int addr);
    word_t header;
    header                              = '0;
    header[RING_ID_LSB +: 8]            = BLOCK_ID;
    header[RING_WRITE_BIT]              = write;
    header[RING_TARGET_LSB +: 4]        = 4'(hop);
    header[PIPE_ADDR_BITS-1:0]          = PIPE_ADDR_BITS'(addr);
    return header;
  endfunction

  task automatic ring_beats(word_t header, word_t data);
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(negedge ring_clk);
    ring_in_data  = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic wait_response(output message_t message, output bit seen, input int limit);
    seen = 0;
    for (int i = 0; i < limit && !seen; i++) begin
      if (responses.size() > 0) begin
        message = responses.pop_front();
        seen    = 1;
      end else
        @(negedge ring_clk);
    end
  endtask

  // One request answered by this partition. Tracked accesses are reported to
  // the model, which judges read data; untracked ones are judged by the caller.
  // An immediate access drives its first beat in the current ring cycle.
  task automatic ring_access(bit write, int addr, word_t wdata, output word_t rdata,
                             input bit tracked = 1, input int limit = RING_TIMEOUT,
                             input bit immediate = 0);
    word_t    header;
    message_t message;
    bit       seen;
    int       start;
    int       first;
    int       index;

    header = request_header(write, 0, addr);
    if (responses.size() > 0) begin
      error($sformatf("unexpected ring response %h", responses[0].header));
      responses.delete();
    end
    if (!immediate)
      @(negedge ring_clk);
    if (tracked)
      model.ring_begin(write, addr, wdata);
    start        = core_count;
    first        = ring_count;
    disturbed    = (phase != RUN);
    ring_pending = 1;
    ring_beats(header, write ? wdata : word_t'(0));
    wait_response(message, seen, limit);
    ring_pending = 0;
    if (seen && !disturbed && ring_count - first > RING_LIMIT)
      error($sformatf("response to %03h after %0d ring cycles", addr, ring_count - first));
    rdata = '0;
    if (!seen) begin
      error($sformatf("no response to %s of %03h", write ? "write" : "read", addr));
      if (tracked)
        model.ring_abort();
      return;
    end
    access_cycles = message.cycle - start;
    if (message.header != (header | (word_t'(1) << RING_RESPONSE_BIT)))
      error($sformatf("response header %h to request %h", message.header, header));
    if (write && message.data != wdata)
      error($sformatf("write response to %03h echoes %h, expected %h", addr, message.data, wdata));
    rdata = message.data;
    if (verbose)
      $display("ring %s %03h data %h, edges %0d to %0d", write ? "write" : "read", addr,
               message.data, start, message.cycle);
    if (tracked)
      model.ring_end(message.data);

    // Counter reads that take a snapshot
    if (!write && addr >= int'(REG_COUNTER) && addr < int'(REG_COUNTER) + COUNTERS * 4) begin
      index = (addr - int'(REG_COUNTER)) / 4;
      if ((addr % 4) == 0 || held_counter != index)
        snapshots++;
      held_counter = index;
    end
  endtask

  task automatic write_register(int addr, word_t data);
    word_t response;
    ring_access(1'b1, addr, data, response);
  endtask

  task automatic read_register(int addr);
    word_t response;
    ring_access(1'b0, addr, '0, response);
  endtask

  function automatic int capacity_addr(int port, int queue);
    return int'(REG_CAPACITY) + port * NUM_QUEUES + queue;
  endfunction

  function automatic int occupancy_addr(int port, int queue);
    return int'(REG_OCCUPANCY) + port * NUM_QUEUES + queue;
  endfunction

  function automatic int counter_addr(int kind, int port, int queue, int word);
    return int'(REG_COUNTER) + counter_index(kind, port, queue) * 4 + word;
  endfunction

  task automatic set_capacities(int port, int value);
    for (int i = 0; i < NUM_QUEUES; i++)
      write_register(capacity_addr(port, i), word_t'(value));
  endtask

  task automatic set_rank_map(int port, int offset, int shift);
    word_t data;
    data        = '0;
    data[15:0]  = 16'(offset);
    data[19:16] = 4'(shift);
    write_register(int'(REG_RANK_MAP) + port, data);
  endtask

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_run(int limit = BIST_TIMEOUT);
    int waited;
    waited = 0;
    while (phase != RUN && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (phase != RUN)
      error("partition did not return to operation");
  endtask

  task automatic wait_bist();
    int waited;
    waited = 0;
    while (phase == RUN && waited < 16) begin
      @(negedge core_clk);
      waited++;
    end
    if (phase != BIST)
      error("BIST did not start on a rising edge of bist_run");
  endtask

  // Core reset of the given length, placed at an absolute core edge
  task automatic core_reset_at(int first_edge, int length);
    reset_length = length;
    reset_start  = first_edge;
    while (core_count < first_edge + length)
      @(negedge core_clk);
  endtask

  task automatic core_reset(int length = 4);
    core_reset_at(core_count + 2, length);
  endtask

  task automatic ring_reset(int length = 4);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic stop_traffic();
    traffic = 0;
    scripted.delete();
    while (desc_valid)
      @(negedge core_clk);
  endtask

  // Let every release go out and every decision and read be judged
  task automatic settle();
    int waited;
    stop_traffic();
    waited = 0;
    while ((outstanding.size() > 0 || injected.size() > 0 || !model.quiet()) && waited < 20000) begin
      releases        = 1;
      release_percent = 100;
      delay_low       = 0;
      delay_high      = 0;
      foreach (outstanding[i])
        outstanding[i].due = 0;
      @(negedge core_clk);
      waited++;
    end
    core_cycles(16);
    if (!model.quiet())
      error("model did not settle");
  endtask

  // Exact read of every register that a quiet partition holds
  task automatic check_registers(bit with_counters);
    settle();
    read_register(int'(REG_PIPE_INFO));
    read_register(int'(REG_STATUS));
    for (int p = 0; p < PORTS_PER_PIPE; p++) begin
      read_register(int'(REG_RANK_MAP) + p);
      for (int i = 0; i < NUM_QUEUES; i++) begin
        read_register(capacity_addr(p, i));
        read_register(occupancy_addr(p, i));
      end
    end
    if (with_counters)
      for (int c = 0; c < COUNTERS; c++)
        for (int w = 0; w < 4; w++)
          read_register(int'(REG_COUNTER) + c * 4 + w);
    core_cycles(DEC_LATENCY + 4);
  endtask

  task automatic start_up();
    reset_start  = 1;
    reset_length = 8;
    core_cycles(12);
    ring_cycles(6);
    ring_rst_n = 1'b1;
    wait_run(INIT_LIMIT + 16);
    ring_cycles(2);
  endtask

  function automatic void random_traffic(int port, int low, int high);
    traffic_port = port;
    rank_low     = low;
    rank_high    = high;
    length_low   = 64;
    length_high  = 1600;
    zero_percent = 0;
    traffic      = 1;
  endfunction

  function automatic void random_releases(int percent, int low, int high);
    releases        = 1;
    release_percent = percent;
    delay_low       = low;
    delay_high      = high;
  endfunction

  // Capacities of the traffic runs: unequal, so queue thresholds spread
  task automatic program_queues(int base);
    for (int p = 0; p < PORTS_PER_PIPE; p++)
      for (int i = 0; i < NUM_QUEUES; i++)
        write_register(capacity_addr(p, i), word_t'(base + (i * 977 + p * 3301) % (base / 2 + 1)));
  endtask

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    real figure;
    program_queues(12000);
    random_traffic(-1, 0, 65535);
    random_releases(100, 40, 200);
    core_cycles(3000);
    window_decisions = 0;
    window_start     = core_count;
    window_open      = 1;
    core_cycles(30000);
    window_open      = 0;
    figure = real'(window_decisions) / real'(core_count - window_start);
    $display("FIGURE decisions_per_cycle %0.4f", figure);
    if (figure < 1.0)
      error($sformatf("throughput %0.4f decisions per cycle", figure));
    check_registers(1);
    deep_queues();
  endtask

  // ---------------------------------------------------------------------------
  // same_bin
  // ---------------------------------------------------------------------------

  // The rank of bin b under the reset rank map
  function automatic int bin_rank(int bin);
    return (bin << RESET_SHIFT) + int'($urandom_range((1 << RESET_SHIFT) - 1, 0));
  endfunction

  // A port in its fill phase takes first arrivals in bin 0, then a long run in
  // bin 1. The bin-1 quantile is the count of bin-0 entries, constant in the
  // fill phase and falling by one per arrival once they leave, so it passes
  // each queue threshold of equal capacities at the fill boundary or after.
  task automatic fill_sweep(int port, int first_count);
    for (int n = 0; n < first_count; n++)
      scripted.push_back(make_desc(0, port, bin_rank(0), 1 + n % 7, ++handle));
    for (int n = 0; n < WINDOW + 64; n++)
      scripted.push_back(make_desc(0, port, bin_rank(1), 1 + n % 5, ++handle));
    while (scripted.size() > 0)
      @(negedge core_clk);
  endtask

  task automatic run_same_bin();
    set_capacities(0, 1 << 27);
    set_capacities(1, 1 << 27);
    random_releases(100, 8, 40);
    fill_sweep(0, WINDOW / 2);
    fill_sweep(1, WINDOW / 2 + 1);

    // Runs of one bin, alternating and random ports, random thresholds
    program_queues(30000);
    for (int burst = 0; burst < 120; burst++) begin
      int port;
      int bin;
      int count;
      port  = int'($urandom_range(2, 0));
      bin   = int'($urandom_range(3, 0)) * (HIST_BINS / 4) + int'($urandom_range(1, 0));
      count = int'($urandom_range(40, 1));
      for (int n = 0; n < count; n++)
        scripted.push_back(make_desc(0, (port == 2) ? n % 2 : port, bin_rank(bin),
                                     int'($urandom_range(1500, 40)), ++handle));
    end
    while (scripted.size() > 0)
      @(negedge core_clk);
    check_registers(1);
  endtask

  // ---------------------------------------------------------------------------
  // counters
  // ---------------------------------------------------------------------------

  // Port 0 enqueues to queue 0 (rank 0, q = 0), port 0 drops on queue 0
  // (length 0) and port 1 drops on queue 0 (all its capacities 0).
  function automatic desc_t counter_pattern(int which);
    case (which)
      0:       return make_desc(0, 0, 0, int'($urandom_range(16383, 1)), ++handle);
      1:       return make_desc(0, 0, 0, 0, ++handle);
      default: return make_desc(0, 1, int'($urandom_range(65535, 0)), int'($urandom_range(16383, 1)), ++handle);
    endcase
  endfunction

  task automatic run_counters();
    set_capacities(0, (1 << BYTES_BITS) - 1);
    random_releases(100, 4, 30);

    // Back-to-back, then A-B-A and every short distance
    repeat (1000) scripted.push_back(counter_pattern(0));
    repeat (1000) scripted.push_back(counter_pattern(1));
    repeat (1000) scripted.push_back(counter_pattern(2));
    for (int n = 0; n < 600; n++)
      scripted.push_back(counter_pattern(n % 2));
    for (int n = 0; n < 600; n++)
      scripted.push_back(counter_pattern((n % 3 == 1) ? 2 : 0));
    repeat (3000) scripted.push_back(counter_pattern(int'($urandom_range(2, 0))));
    while (scripted.size() > 0)
      @(negedge core_clk);

    // Mixed kinds and queues of both ports
    program_queues(9000);
    random_traffic(-1, 0, 65535);
    zero_percent = 10;
    core_cycles(4000);
    check_registers(1);
    if (ready_low_run != snapshots)
      error($sformatf("desc_ready low %0d cycles for %0d counter snapshots", ready_low_run, snapshots));
  endtask

  // ---------------------------------------------------------------------------
  // counter_read
  // ---------------------------------------------------------------------------

  task automatic run_counter_read();
    int     index;
    int     straddles;
    longint earlier;

    // Reads of a counter under back-to-back updates
    set_capacities(0, (1 << BYTES_BITS) - 1);
    random_releases(100, 4, 30);
    traffic_port = 0;
    rank_low     = 0;
    rank_high    = 0;
    length_low   = 1;
    length_high  = 16383;
    zero_percent = 0;
    traffic      = 1;
    core_cycles(200);
    for (int n = 0; n < 40; n++)
      read_register(counter_addr(0, 0, 0, n % 4));
    for (int n = 0; n < 10; n++) begin
      read_register(counter_addr(0, 0, 0, 2));
      read_register(counter_addr(0, 0, 0, 3));
    end

    // Byte counter of port 1 drops across the carry of bit 31
    stop_traffic();
    traffic_port = 1;
    rank_low     = 0;
    rank_high    = 65535;
    length_low   = 16383;
    length_high  = 16383;
    traffic      = 1;
    index        = counter_index(1, 1, 0);
    while (model.counter_bytes(index) < (64'd1 << 32) - 64'd6000000)
      @(negedge core_clk);
    straddles = 0;
    while (model.counter_bytes(index) < (64'd1 << 32) + 64'd6000000) begin
      read_register(counter_addr(1, 1, 0, 0));
      earlier = model.counter_bytes(index);
      read_register(counter_addr(1, 1, 0, 2));
      read_register(counter_addr(1, 1, 0, 3));
      if (earlier < (64'd1 << 32) && model.counter_bytes(index) >= (64'd1 << 32))
        straddles++;
    end
    if (straddles == 0)
      error("no counter read straddled the carry of bit 31");
    $display("counter_read: %0d reads straddled the carry of bit 31", straddles);
    check_registers(1);
    if (ready_low_run != snapshots)
      error($sformatf("desc_ready low %0d cycles for %0d counter snapshots", ready_low_run, snapshots));
  endtask

  // ---------------------------------------------------------------------------
  // bist_traffic
  // ---------------------------------------------------------------------------

  // Macros by fail bit, each with the word and bit of its planted fault
  localparam string FAULT_PATHS [4] = '{"window[0].u_sram", "window[1].u_sram", "u_packet_sram", "u_byte_sram"};
  localparam int    FAULT_WORDS [4] = '{3, 100, 17, 30};
  localparam int    FAULT_BITS  [4] = '{5, 58, 45, 0};

  task automatic run_bist_traffic();
    int    start;
    word_t data;

    program_queues(12000);
    random_traffic(-1, 0, 65535);
    random_releases(100, 40, 200);
    core_cycles(2500);

    // BIST in mid-traffic, with a fall and a rise of the request inside it
    bist_request = 1;
    wait_bist();
    start = core_count;
    core_cycles(200);
    bist_request = 0;
    core_cycles(50);
    bist_request = 1;

    // Other registers are served during BIST, and releases still apply
    read_register(int'(REG_PIPE_INFO));
    write_register(capacity_addr(1, 2), word_t'(7000));
    read_register(capacity_addr(1, 2));
    injected.push_back(make_occ(1, 5, 1 << 20));
    if (phase != BIST)
      error("BIST ended before the register accesses made during it");

    // A counter read waits for the end of BIST
    ring_access(1'b0, counter_addr(0, 0, 0, 0), '0, data, 1, BIST_TIMEOUT / 4);
    if (bist_runs != 1)
      error("counter read answered during BIST");
    wait_run();
    $display("bist_traffic: BIST took %0d edges", core_count - start);
    core_cycles(2000);
    if (bist_runs != 1)
      error($sformatf("%0d BIST runs, expected 1", bist_runs));
    check_registers(1);

    // Second BIST with bist_done still high from the first
    random_traffic(-1, 0, 65535);
    core_cycles(1200);
    bist_request = 0;
    core_cycles(4);
    bist_request = 1;
    wait_bist();
    wait_run();
    core_cycles(1500);
    if (bist_runs != 2)
      error($sformatf("%0d BIST runs, expected 2", bist_runs));
    check_registers(1);

    // Run request already high when core reset ends starts nothing
    random_traffic(-1, 0, 65535);
    core_reset();
    wait_run();
    program_queues(12000);
    core_cycles(3000);
    if (bist_runs != 2 || phase != RUN)
      error("BIST started by a run request held through core reset");
    check_registers(1);

    // Run request a few edges after a short burst into an idle partition
    bist_request = 0;
    for (int gap = 0; gap < 8; gap++) begin
      settle();
      for (int n = 0; n < 1 + gap % 3; n++)
        scripted.push_back(make_desc(0, n % 2, int'($urandom_range(65535, 0)),
                                     int'($urandom_range(1600, 64)), ++handle));
      core_cycles(gap / 2);
      bist_request = 1;
      wait_bist();
      wait_run();
      bist_request = 0;
      core_cycles(4);
    end
    if (bist_runs != 10)
      error($sformatf("%0d BIST runs, expected 10", bist_runs));
    check_registers(1);

    // Run request rising during the init after a core reset is kept, and
    // BIST starts when the init is done
    random_traffic(-1, 0, 65535);
    core_cycles(300);
    core_reset();
    core_cycles(8);
    bist_request = 1;
    wait_run();
    if (bist_runs != 11)
      error($sformatf("%0d BIST runs, expected 11 with one kept from the init", bist_runs));
    program_queues(12000);
    core_cycles(1500);
    check_registers(1);

    // A lone descriptor offered with the run request, or one edge after it,
    // is decided and counted before the test starts
    bist_request = 0;
    for (int delay = 0; delay < 2; delay++) begin
      settle();
      bist_request = 1;
      core_cycles(delay);
      scripted.push_back(make_desc(0, delay, int'($urandom_range(65535, 0)),
                                   int'($urandom_range(1600, 64)), ++handle));
      wait_bist();
      wait_run();
      bist_request = 0;
      core_cycles(4);
    end

    // A read bit of one macro stuck during the test sets that macro's fail
    // bit alone. The fault is planted once the test owns the macros, before
    // its first read, and taken away at bist_done, before the counter clear.
    for (int macro = 0; macro < 4; macro++) begin
      settle();
      bist_request = 1;
      wait_bist();
      core_cycles(16);
      kt_fault_pkg::stick(FAULT_PATHS[macro], FAULT_WORDS[macro], FAULT_BITS[macro], macro % 2 == 0);
      bist_expected = 4'(1 << macro);
      while (phase == BIST)
        @(negedge core_clk);
      kt_fault_pkg::release_all();
      bist_expected = '0;
      wait_run();
      bist_request = 0;
      core_cycles(4);
    end
    if (bist_runs != 17)
      error($sformatf("%0d BIST runs, expected 17", bist_runs));
    check_registers(1);
  endtask

  // Queue 7 of each port is far larger than the others, so its free capacity
  // is a wide difference whose borrows reach the upper bits as it fills.
  task automatic deep_queues();
    for (int round = 0; round < 8; round++) begin
      for (int p = 0; p < PORTS_PER_PIPE; p++) begin
        for (int i = 0; i < NUM_QUEUES - 1; i++)
          write_register(capacity_addr(p, i), word_t'($urandom_range(4000, 0)));
        write_register(capacity_addr(p, NUM_QUEUES - 1), word_t'($urandom_range(1 << 21, 1 << 17)));
      end
      random_traffic(-1, 0, 65535);
      length_low  = 2000;
      length_high = 16383;
      random_releases(100, 50, 50 + round * 100);
      core_cycles(2500);
    end
    check_registers(1);
  endtask

  // ---------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------

  task automatic run_resets();
    word_t data;

    program_queues(12000);
    random_traffic(-1, 0, 65535);
    random_releases(100, 40, 200);
    core_cycles(2000);

    // Core reset alone; the descriptor stays offered and a write follows at once
    core_reset();
    ring_access(1'b1, capacity_addr(0, 0), word_t'(20000), data);
    wait_run();
    program_queues(9000);
    core_cycles(1500);

    // Ring reset alone in the middle of a read; a read follows at once
    fork
      begin
        @(negedge ring_clk);
        ring_beats(request_header(1'b0, 0, int'(REG_PIPE_INFO)), '0);
      end
      begin
        ring_cycles(3);
        ring_reset();
      end
    join
    ring_access(1'b0, int'(REG_PIPE_INFO), '0, data, 1, RING_TIMEOUT, 1);
    core_cycles(200);
    if (responses.size() > 0)
      error("response to a request lost in ring reset");
    read_register(occupancy_addr(0, 1));
    core_cycles(1500);

    // Both together, then a descriptor and a request at once
    fork
      core_reset();
      ring_reset();
    join
    ring_access(1'b1, capacity_addr(1, 3), word_t'(30000), data, 1, RING_TIMEOUT, 1);
    wait_run();
    program_queues(15000);
    core_cycles(1500);

    // Core reset sampled low at 3 edges, the partition's own minimum
    core_reset(3);
    wait_run();
    program_queues(11000);
    core_cycles(1500);
    check_registers(1);

    // Rank maps return to their reset value
    set_rank_map(0, 4321, 3);
    set_rank_map(1, 777, 9);
    core_cycles(600);
    core_reset();
    wait_run();
    read_register(int'(REG_RANK_MAP));
    read_register(int'(REG_RANK_MAP) + 1);
    program_queues(12000);
    core_cycles(800);

    // Requests that arrive during core reset
    reset_access(1'b1, int'(REG_RANK_MAP), 32'h0005_2345);
    reset_access(1'b1, capacity_addr(1, 4), word_t'(23456));
    reset_access(1'b0, int'(REG_RANK_MAP), '0);
    reset_access(1'b0, int'(REG_PIPE_INFO), '0);
    core_cycles(1500);
    check_registers(1);
  endtask

  // The request enters while the core reset is held, waits at the bridge and
  // must not be performed before desc_ready has risen.
  task automatic reset_access(bit write, int addr, word_t wdata);
    word_t rdata;
    int    start;
    reset_length = 40;
    reset_start  = core_count + 2;
    core_cycles(6);
    open_edge = -1;
    @(negedge ring_clk);
    start = core_count;
    ring_access(write, addr, wdata, rdata, 1, RING_TIMEOUT, 1);
    if (open_edge < 0 || start + access_cycles < open_edge)
      error($sformatf("request to %03h made during core reset answered at edge %0d, desc_ready rose at %0d",
                      addr, start + access_cycles, open_edge));
    wait_run();
  endtask

  // ---------------------------------------------------------------------------
  // ring_reset_sweep
  // ---------------------------------------------------------------------------

  // Untracked write of a capacity with a reset placed in one cycle of it. The
  // register then reads back as one of the values that the reset allows.
  task automatic sweep_write(bit core_side, int offset, int value, int old_value);
    int       addr;
    int       start;
    int       reset_edge;
    int       count;
    int       answer;
    word_t    data;

    addr = capacity_addr(0, 0);
    responses.delete();
    @(negedge ring_clk);
    start      = core_count;
    reset_edge = start + 1 + offset;
    if (core_side) begin
      reset_length = 4;
      reset_start  = reset_edge;
    end
    ring_in_valid = 1'b1;
    ring_in_data  = request_header(1'b1, 0, addr);
    for (int m = 0; m < 8 + (core_side ? offset / 4 : offset); m++) begin
      if (!core_side && m == offset) begin
        ring_rst_n = 1'b0;
        reset_edge = core_count;
      end
      if (!core_side && m == offset + 4)
        ring_rst_n = 1'b1;
      @(negedge ring_clk);
      if (m == 0)
        ring_in_data = word_t'(value);
      if (m == 1) begin
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
      end
    end
    ring_rst_n = 1'b1;
    wait_run();
    ring_cycles(RING_TIMEOUT / 4);
    count  = responses.size();
    answer = (count > 0) ? responses[0].cycle : 0;
    foreach (responses[r])
      if (responses[r].header != (request_header(1'b1, 0, addr) | (word_t'(1) << RING_RESPONSE_BIT))
          || responses[r].data != word_t'(value))
        error($sformatf("sweep response %h %h", responses[r].header, responses[r].data));
    responses.delete();
    ring_access(1'b0, addr, '0, data, 0);

    // Core reset: exactly one response; the write is done, or undone by the reset
    if (core_side) begin
      if (count != 1)
        error($sformatf("core reset at offset %0d: %0d responses", offset, count));
      if (data != word_t'(value) && data != 0)
        error($sformatf("core reset at offset %0d: capacity reads %h", offset, data));
      if (count == 1 && answer < reset_edge && data != 0)
        error($sformatf("core reset at offset %0d after the response: capacity kept", offset));
    end

    // Ring reset: no response after it; the write may or may not be done
    else begin
      if (count > 1 || (count == 1 && answer > reset_edge))
        error($sformatf("ring reset at offset %0d: %0d responses, last at edge %0d, reset at %0d",
                        offset, count, answer, reset_edge));
      if (data != word_t'(value) && data != word_t'(old_value))
        error($sformatf("ring reset at offset %0d: capacity reads %h", offset, data));
      if (count == 1 && data != word_t'(value))
        error($sformatf("ring reset at offset %0d: answered write not done", offset));
    end
    model.set_register(addr, data);
  endtask

  task automatic run_ring_reset_sweep();
    int ring_length;
    int core_length;
    int value;

    // Length of one transfer
    write_register(capacity_addr(0, 0), word_t'(100));
    core_length = access_cycles;
    ring_length = (core_length * 833) / 4000 + 2;
    $display("ring_reset_sweep: one write takes %0d core edges", core_length);
    value = 100;

    for (int offset = 0; offset <= ring_length + 1; offset++) begin
      sweep_write(1'b0, offset, 1000 + offset, value);
      value = int'(model.capacity[0][0]);
      read_register(int'(REG_PIPE_INFO));
    end
    for (int offset = 0; offset <= core_length + 2; offset++) begin
      sweep_write(1'b1, offset, 5000 + offset, value);
      value = int'(model.capacity[0][0]);
      read_register(int'(REG_PIPE_INFO));
    end

    // Traffic still decided exactly afterwards
    program_queues(12000);
    random_traffic(-1, 0, 65535);
    random_releases(100, 40, 200);
    core_cycles(1500);
    check_registers(1);
  endtask

  // ---------------------------------------------------------------------------
  // ring_reset_bist
  // ---------------------------------------------------------------------------

  // Access during BIST that must be answered within the ring limit. The bench
  // turns its own limit check off outside RUN, so the count is taken here.
  task automatic bist_access(bit write, int addr, word_t wdata, output word_t rdata);
    int start;
    start         = ring_count;
    access_cycles = -1;
    ring_access(write, addr, wdata, rdata);
    if (access_cycles >= 0 && ring_count - start - 1 > RING_LIMIT)
      error($sformatf("%s of %03h during BIST answered after %0d ring cycles",
                      write ? "write" : "read", addr, ring_count - start - 1));
  endtask

  // Counter read of word 0 with a ring reset placed in one ring cycle of it,
  // on a quiet partition so that a response that beats the reset is exact
  task automatic cut_counter_read(int offset);
    int    addr;
    int    reset_edge;
    int    count;
    int    answer;
    word_t data;

    addr = counter_addr(1, 0, 2, 0);
    responses.delete();
    @(negedge ring_clk);
    reset_edge    = -1;
    ring_in_valid = 1'b1;
    ring_in_data  = request_header(1'b0, 0, addr);
    for (int m = 0; m < offset + 8; m++) begin
      if (m == offset) begin
        ring_rst_n = 1'b0;
        reset_edge = core_count;
      end
      if (m == offset + 4)
        ring_rst_n = 1'b1;
      @(negedge ring_clk);
      if (m == 0)
        ring_in_data = '0;
      if (m == 1) begin
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
      end
    end
    ring_rst_n = 1'b1;
    ring_cycles(8);

    // No response after the reset, and an early one is exact
    ring_cycles(RING_TIMEOUT / 4);
    count  = responses.size();
    answer = (count > 0) ? responses[0].cycle : 0;
    if (count > 1 || (count == 1 && answer > reset_edge))
      error($sformatf("counter read cut at offset %0d: %0d responses, last at edge %0d, reset at %0d",
                      offset, count, answer, reset_edge));
    if (count == 1 && responses[0].data != model.register_value(addr))
      error($sformatf("counter read cut at offset %0d returned %h, expected %h",
                      offset, responses[0].data, model.register_value(addr)));
    responses.delete();

    // Next accesses answered in time and exact
    read_register(int'(REG_PIPE_INFO));
    ring_access(1'b0, addr, '0, data);
    write_register(capacity_addr(0, 3), word_t'(4000 + offset));
    read_register(capacity_addr(0, 3));
  endtask

  task automatic run_ring_reset_bist();
    int    addr;
    int    length;
    word_t data;

    program_queues(12000);
    random_traffic(-1, 0, 65535);
    random_releases(100, 40, 200);
    core_cycles(1000);
    stop_traffic();

    // Counter read left waiting in BIST
    bist_request = 1;
    wait_bist();
    responses.delete();
    @(negedge ring_clk);
    ring_beats(request_header(1'b0, 0, counter_addr(0, 0, 0, 0)), '0);
    ring_cycles(2 * RING_LIMIT);
    if (responses.size() > 0)
      error("counter read answered during BIST");

    // Ring reset cuts it, then the wait before the first beat
    ring_reset();
    ring_cycles(8);
    if (responses.size() > 0)
      error($sformatf("response %h to the counter read cut by the ring reset", responses[0].header));
    responses.delete();
    if (phase != BIST)
      error("BIST ended before the ring reset");

    // Other registers still served in the same BIST
    bist_access(1'b0, int'(REG_PIPE_INFO), '0, data);
    if (data != word_t'(HIST_BINS))
      error($sformatf("PIPE_INFO reads %h after the ring reset, expected %h", data, word_t'(HIST_BINS)));
    addr = capacity_addr(1, 5);
    bist_access(1'b1, addr, word_t'(23456), data);
    bist_access(1'b0, addr, '0, data);
    if (data != word_t'(23456))
      error($sformatf("capacity %03h reads %h after its write during BIST, expected %h",
                      addr, data, word_t'(23456)));
    if (phase != BIST)
      error("BIST ended before the accesses after the ring reset");

    // Counter read after BIST returns the cleared counter
    wait_run();
    if (bist_runs != 1)
      error($sformatf("%0d BIST runs, expected 1", bist_runs));
    ring_access(1'b0, counter_addr(0, 0, 0, 0), '0, data);
    if (data != '0)
      error($sformatf("counter word reads %h after BIST, expected 0", data));
    read_register(addr);

    // Ring reset in each cycle of a counter read outside BIST, so that it
    // also meets the snapshot in flight. The ring clock drifts against
    // core_clk, so each offset is tried three times at new phases.
    random_traffic(-1, 0, 65535);
    core_cycles(800);
    settle();
    ring_access(1'b0, counter_addr(1, 0, 2, 0), '0, data);
    length = (access_cycles * 833) / 4000 + 2;
    for (int round = 0; round < 3; round++)
      for (int offset = 0; offset <= length + 1; offset++)
        cut_counter_read(offset);

    random_traffic(-1, 0, 65535);
    core_cycles(1500);
    check_registers(1);
  endtask

  // ---------------------------------------------------------------------------
  // config
  // ---------------------------------------------------------------------------

  // Forwarding, a foreign block id and a request that meets a pending one
  task automatic ring_stop_checks();
    word_t    header;
    word_t    data;
    int       driven;
    message_t message;
    bit       seen;

    // Requests with a hop count and responses pass after one register stage
    for (int n = 0; n < 6; n++) begin
      header = request_header(n % 2, 1 + n, int'($urandom_range(4095, 0)));
      if (n >= 4)
        header[RING_RESPONSE_BIT] = 1'b1;
      header[RING_ID_LSB +: 8] = 8'($urandom_range(255, 0));
      data = word_t'($urandom());
      forwarded.delete();
      @(negedge ring_clk);
      driven = ring_edge + 1;
      ring_beats(header, data);
      ring_cycles(4);
      if (!header[RING_RESPONSE_BIT])
        header[RING_TARGET_LSB +: 4] = header[RING_TARGET_LSB +: 4] - 1;
      if (forwarded.size() != 1)
        error($sformatf("%0d messages forwarded for %h", forwarded.size(), header));
      else if (forwarded[0].header != header || forwarded[0].data != data)
        error($sformatf("forwarded %h %h, expected %h %h", forwarded[0].header, forwarded[0].data,
                        header, data));
      else if (forwarded[0].ring != driven + 1)
        error($sformatf("forwarding took %0d ring cycles", forwarded[0].ring - driven));
    end
    if (responses.size() > 0)
      error("response to a forwarded message");

    // The block id is neither checked nor changed
    header = request_header(1'b0, 0, int'(REG_PIPE_INFO));
    header[RING_ID_LSB +: 8] = 8'h12;
    @(negedge ring_clk);
    ring_beats(header, '0);
    wait_response(message, seen, RING_TIMEOUT);
    if (!seen || message.header != (header | (word_t'(1) << RING_RESPONSE_BIT))
        || message.data != word_t'(HIST_BINS))
      error($sformatf("request with block id 12: response %0d %h %h", seen, message.header, message.data));

    // A second request while one is pending gets no response
    @(negedge ring_clk);
    model.ring_begin(1'b0, int'(REG_PIPE_INFO), '0);
    ring_beats(request_header(1'b0, 0, int'(REG_PIPE_INFO)), '0);
    ring_beats(request_header(1'b1, 0, capacity_addr(1, 7)), 32'h0000_7777);
    wait_response(message, seen, RING_TIMEOUT);
    if (!seen || message.header != (request_header(1'b0, 0, int'(REG_PIPE_INFO)) | (word_t'(1) << RING_RESPONSE_BIT)))
    begin
      error("no response to the first of two requests");
      model.ring_abort();
    end else
      model.ring_end(message.data);
    ring_cycles(RING_TIMEOUT / 4);
    if (responses.size() > 0)
      error("response to a request that met a pending one");
    responses.delete();
    forwarded.delete();
    read_register(capacity_addr(1, 7));
  endtask

  task automatic run_config();
    word_t data;
    int    port;

    // Register map
    read_register(int'(REG_PIPE_INFO));
    write_register(int'(REG_PIPE_INFO), 32'hffff_ffff);
    write_register(occupancy_addr(1, 2), 32'h0123_4567);
    write_register(counter_addr(0, 1, 1, 0), 32'h0000_0001);
    write_register(capacity_addr(0, 3), 32'hffff_ffff);
    write_register(int'(REG_RANK_MAP) + 1, 32'hfff5_1234);
    for (int addr = 0; addr < 12'h180; addr += 3)
      read_register(addr);
    read_register(12'h7ff);
    read_register(12'hfff);

    ring_stop_checks();

    // Rank-map and capacity writes under traffic
    program_queues(12000);
    random_traffic(-1, 0, 65535);
    random_releases(100, 40, 200);
    zero_percent = 5;
    core_cycles(1500);
    for (int n = 0; n < 24; n++) begin
      port = int'($urandom_range(1, 0));
      if (n % 3 == 0)
        set_rank_map(port, int'($urandom_range(65535, 0)) % 30000, int'($urandom_range(12, 4)));
      else
        write_register(capacity_addr(port, int'($urandom_range(7, 0))),
                       word_t'($urandom_range(24000, 0)));
      core_cycles(int'($urandom_range(300, 20)));
    end

    // Ranks below and above the mapped range
    set_rank_map(0, 20000, 6);
    set_rank_map(1, 100, 0);
    core_cycles(1500);

    // Capacity 0 on some queues, then all of a port
    write_register(capacity_addr(0, 0), 0);
    write_register(capacity_addr(0, 5), 0);
    core_cycles(800);
    set_capacities(1, 0);
    core_cycles(800);

    // Release underflow, alone and with charges, and the sticky flag
    program_queues(12000);
    core_cycles(500);
    for (int n = 0; n < 40; n++) begin
      injected.push_back(make_occ(int'($urandom_range(1, 0)), int'($urandom_range(7, 0)),
                                  int'($urandom_range(30000, 1))));
      core_cycles(int'($urandom_range(30, 1)));
    end
    core_cycles(400);
    settle();
    read_register(int'(REG_STATUS));
    write_register(int'(REG_STATUS), 32'h0000_00ff);
    read_register(int'(REG_STATUS));
    write_register(int'(REG_STATUS), 32'hffff_ffff);
    read_register(int'(REG_STATUS));
    injected.push_back(make_occ(1, 6, 1));
    core_cycles(40);
    read_register(int'(REG_STATUS));
    random_traffic(-1, 0, 65535);
    core_cycles(1000);
    settle();
    read_register(int'(REG_STATUS));

    // Occupancy saturation: one queue at the largest capacity, no releases
    for (int i = 0; i < NUM_QUEUES; i++)
      write_register(capacity_addr(0, i), (i == 0) ? (1 << BYTES_BITS) - 1 : 0);
    set_rank_map(0, 0, 15);
    releases = 0;
    traffic_port = 0;
    rank_low     = 0;
    rank_high    = 0;
    length_low   = 16383;
    length_high  = 16383;
    zero_percent = 0;
    traffic      = 1;
    while (model.occupancy[0][0] < (1 << BYTES_BITS) - 4 * 16384)
      @(negedge core_clk);
    core_cycles(100);
    stop_traffic();
    core_cycles(20);
    read_register(occupancy_addr(0, 0));
    outstanding.delete();
    injected.push_back(make_occ(0, 0, (1 << BYTES_BITS) - 1));
    core_cycles(20);
    read_register(occupancy_addr(0, 0));
    check_registers(1);
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    model        = new("pipe");
    bench_errors = 0;
    core_count   = 0;
    phase        = RESET;
    phase_edge   = 1;
    reset_start  = -1;
    held_counter = -1;
    traffic_port = -1;
    rank_high    = 65535;
    length_low   = 64;
    length_high  = 1600;

    bist_expected = '0;
    bist_result   = '0;

    start_up();
    case (test_name)
      "workload":         run_workload();
      "same_bin":         run_same_bin();
      "counters":         run_counters();
      "counter_read":     run_counter_read();
      "bist_traffic":     run_bist_traffic();
      "resets":           run_resets();
      "ring_reset_sweep": run_ring_reset_sweep();
      "ring_reset_bist":  run_ring_reset_bist();
      "config":           run_config();
      default:            error($sformatf("unknown run %s", test_name));
    endcase

    $display("%s: %0d decisions (%0d enqueued, %0d dropped), %0d ring snapshots, %0d model errors",
             test_name, decisions_seen, enqueues_seen, drops_seen, snapshots, model.errors);
    if (bench_errors == 0 && model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d bench errors, %0d model errors", bench_errors, model.errors);
    $finish;
  end

endmodule
