// -----------------------------------------------------------------------------
// kt_top_ring.svh  Configuration ring driver, monitor and register access
// -----------------------------------------------------------------------------

  // A beat taken at ring edge r leaves on ring_out at edge r + 2. The first
  // beat after a ring reset is taken RING_RECOVERY_EDGES edges after the
  // first edge that samples ring_rst_n high: two synchronizer stages and the
  // balanced reset tree. The same tree delays the assertion, so ring_out is
  // free until one edge later than that after the first low sample.
  localparam int RING_PASS_LATENCY   = 2;
  localparam int RING_RESPONSE_BOUND = 64;
  localparam int RING_RECOVERY_EDGES = 6;
  localparam int RING_RESET_REACH    = RING_RECOVERY_EDGES + 1;
  localparam int RING_HISTORY        = 64;
  int          ring_response_limit = 600;

  localparam int TAG_PLAIN   = 0;
  localparam int TAG_REQUEST = 1;
  localparam int TAG_EXTRA   = 2;

  longint      ring_cycle;
  longint      ring_core_edge [RING_HISTORY];
  bit          ring_live;
  word_t       ring_transmit     [$];
  int          ring_transmit_tag [$];
  int unsigned ring_foreign_pct;
  longint      ring_foreign_beats;

  // Beats that must pass through, by the edge they leave
  typedef struct {
    longint due;
    word_t  beat;
  } ring_beat_t;

  ring_beat_t  ring_expected [$];

  // Input framing, as the block sees it
  bit          input_header_next;
  bit          input_passing;
  bit          input_ours;

  // The one request open on the ring
  bit          request_open;
  word_t       request_header;
  word_t       request_data;
  int          request_pipe;
  int          extra_requests;
  longint      request_edge;
  int          response_latency_high;
  longint      request_core_edge;
  bit          request_counter;
  int          model_access_pipe;

  // Response framing
  bit          response_half;
  int          responses;
  word_t       response_header;
  word_t       response_data;
  longint      response_edge;

  // Ring reset seen at the pin
  bit          ring_reset_seen;
  bit          ring_reset_closing;
  longint      ring_reset_edge;
  longint      ring_release_edge;

  function automatic word_t ring_header(bit response, bit write, logic [15:0] address);
    return {BLOCK_ID, response, write, 6'b0, address};
  endfunction

  function automatic logic [15:0] pipe_address(int pipe, logic [11:0] register);
    return {4'(pipe + 1), register};
  endfunction

  // Pipe of an address, or -1 for the top and unmapped space
  function automatic int address_pipe(logic [15:0] address);
    int target;
    target = int'(address[15:12]);
    return (target >= 1 && target <= NUM_PIPES) ? target - 1 : -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring-domain bench cycle
  // ---------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    ring_core_edge[ring_cycle % RING_HISTORY] = cycle;
    watch_ring_reset();
    monitor_ring_input();
    monitor_ring_output();
    drive_ring();
  end

  // A partition access begun by the driver and lost to a ring reset
  function automatic void close_request();
    if (model_access_pipe >= 0)
      model_event(model_access_pipe, EVENT_ABORT, 0, 0, '0);
    model_access_pipe = -1;
    request_open      = 0;
    response_half     = 0;
  endfunction

  function automatic void watch_ring_reset();
    if (ring_rst_n === 1'b0 && !ring_reset_seen) begin
      ring_reset_seen    = 1;
      ring_reset_closing = 1;
      ring_reset_edge    = ring_cycle;
      input_header_next  = 1;
    end else if (ring_rst_n === 1'b1 && ring_reset_seen) begin
      ring_reset_seen   = 0;
      ring_release_edge = ring_cycle;
    end
  endfunction

  // Anything may leave during the reach of a reset; after it the request
  // open at the reset is lost and ring_out is idle until new beats come.
  function automatic bit ring_output_free();
    return ring_reset_closing && ring_cycle < ring_reset_edge + RING_RESET_REACH;
  endfunction

  function automatic bit ring_input_open();
    return !ring_reset_seen && ring_cycle + 1 >= ring_release_edge + RING_RECOVERY_EDGES;
  endfunction

  function automatic void monitor_ring_input();
    word_t beat;
    if (!ring_live || ring_reset_seen || ring_in_valid !== 1'b1)
      return;
    if (ring_cycle < ring_release_edge + RING_RECOVERY_EDGES)
      report_error("bench drove ring_in before the ring reset was synchronized");
    beat = ring_in_data;
    if (input_header_next) begin
      input_passing = beat[RING_ID_LSB +: 8] != BLOCK_ID || beat[RING_RESPONSE_BIT];
      input_ours    = 0;
      if (input_passing) begin
        ring_expected.push_back('{ring_cycle + RING_PASS_LATENCY, beat});
      end else if (request_open) begin
        extra_requests++;
      end else begin
        request_open      = 1;
        input_ours        = 1;
        request_header    = beat;
        request_pipe      = address_pipe(beat[15:0]);
        request_edge      = ring_cycle;
        request_core_edge = cycle;
        request_counter   = request_pipe >= 0 && !beat[RING_WRITE_BIT]
                            && beat[11:0] >= REG_COUNTER && beat[11:0] < REG_COUNTER + 12'h080;
      end
    end else begin
      if (input_passing)
        ring_expected.push_back('{ring_cycle + RING_PASS_LATENCY, beat});
      else if (input_ours)
        request_data = beat;
    end
    input_header_next = !input_header_next;
  endfunction

  function automatic void monitor_ring_output();
    bit    out_valid;
    word_t beat;
    word_t header;

    out_valid = ring_out_valid === 1'b1;
    beat      = ring_out_data;
    if (!ring_live)
      return;

    if (ring_output_free()) begin
      while (ring_expected.size() > 0 && ring_expected[0].due <= ring_cycle)
        void'(ring_expected.pop_front());
      return;
    end
    if (ring_reset_closing) begin
      ring_reset_closing = 0;
      close_request();
    end

    // Beats passing through leave at their fixed latency
    if (ring_expected.size() > 0 && ring_expected[0].due == ring_cycle) begin
      if (!out_valid || beat !== ring_expected[0].beat)
        report_error($sformatf("ring pass-through: expected %h at ring edge %0d, seen %s",
                               ring_expected[0].beat, ring_cycle,
                               out_valid ? $sformatf("%h", beat) : "idle"));
      if (response_half)
        report_error($sformatf("response %h to request %h split by a pass-through beat at ring edge %0d",
                               response_header, request_header, ring_cycle));
      response_half = 0;
      void'(ring_expected.pop_front());
      return;
    end

    // Everything else is the response to the open request
    if (response_half) begin
      if (!out_valid) begin
        report_error("ring response data beat missing");
        response_half = 0;
        return;
      end
      response_half = 0;
      response_data = beat;
      response_edge = ring_cycle;
      if (request_header[RING_WRITE_BIT] && beat !== request_data)
        report_error($sformatf("write response to %h echoes %h, expected %h", request_header[15:0],
                               beat, request_data));
      if (request_pipe >= 0)
        model_event(request_pipe, EVENT_END, 0, 0, beat, request_counter);
      if (!response_may_wait() && ring_cycle - request_edge > response_latency_high)
        response_latency_high = int'(ring_cycle - request_edge);
      if (ring_cycle - request_edge > RING_RESPONSE_BOUND && !response_may_wait())
        report_error($sformatf("response to %h left %0d ring cycles after the request, bound %0d",
                               request_header[15:0], ring_cycle - request_edge, RING_RESPONSE_BOUND));
      model_access_pipe = -1;
      request_open      = 0;
      responses++;
      return;
    end
    if (!out_valid)
      return;
    if (!request_open) begin
      report_error($sformatf("ring_out beat %h with no request open, ring edge %0d, last ring reset %0d..%0d",
                             beat, ring_cycle, ring_reset_edge, ring_release_edge));
      return;
    end
    header = ring_header(1'b1, request_header[RING_WRITE_BIT], request_header[15:0]);
    if (beat !== header) begin
      report_error($sformatf("response header %h, expected %h", beat, header));
      return;
    end
    response_half   = 1;
    response_header = beat;
  endfunction

  // A partition access may wait through a core reset and its init, and a
  // counter read through BIST
  function automatic bit response_may_wait();
    if (request_pipe < 0)
      return 0;
    foreach (core_resets[i])
      if (core_resets[i].assert_edge <= cycle
          && (core_resets[i].release_edge < 0
              || core_resets[i].release_edge + RESET_REACH + PIPE_INIT_BOUND >= request_core_edge))
        return 1;
    if (request_counter)
      foreach (bist_requests[i])
        if (bist_requests[i] <= cycle && bist_requests[i] + BIST_BOUND + BIST_REACH >= request_core_edge)
          return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring driver
  // ---------------------------------------------------------------------------

  function automatic void queue_foreign_message();
    word_t header;
    case (random_below(4))
      0:       header = {8'(random_range(0, 8'h4a)), 1'b0, 1'(random32()), 6'b0, 16'(random32())};
      1:       header = {8'(random_range(8'h4c, 8'hff)), 1'b0, 1'(random32()), 6'b0, 16'(random32())};
      2:       header = {8'(random32()), 1'b1, 1'(random32()), 6'b0, 16'(random32())};
      default: header = {BLOCK_ID, 1'b1, 1'(random32()), 6'b0, 16'(random32())};
    endcase
    if (header[RING_ID_LSB +: 8] == BLOCK_ID && !header[RING_RESPONSE_BIT])
      header[RING_RESPONSE_BIT] = 1'b1;
    ring_transmit.push_back(header);
    ring_transmit_tag.push_back(TAG_PLAIN);
    ring_transmit.push_back(random32());
    ring_transmit_tag.push_back(TAG_PLAIN);
    ring_foreign_beats += 2;
  endfunction

  function automatic void drive_ring();
    word_t beat;
    int    tag;
    int    pipe;

    if (!ring_live || !ring_input_open()) begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= random32();
      return;
    end
    if (ring_transmit.size() == 0 && ring_foreign_pct > 0 && chance(ring_foreign_pct))
      queue_foreign_message();
    if (ring_transmit.size() == 0) begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= random32();
      return;
    end
    beat = ring_transmit.pop_front();
    tag  = ring_transmit_tag.pop_front();
    pipe = address_pipe(beat[15:0]);
    if (tag == TAG_REQUEST && pipe >= 0) begin
      model_event(pipe, EVENT_BEGIN, beat[RING_WRITE_BIT], int'(beat[11:0]), ring_transmit[0]);
      model_access_pipe = pipe;
    end
    ring_in_valid <= 1'b1;
    ring_in_data  <= beat;
  endfunction

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  function automatic void queue_request(bit write, logic [15:0] address, word_t data, int tag);
    ring_transmit.push_back(ring_header(1'b0, write, address));
    ring_transmit_tag.push_back(tag);
    ring_transmit.push_back(write ? data : '0);
    ring_transmit_tag.push_back(TAG_PLAIN);
  endfunction

  task automatic wait_response(input int responses_before, output bit answered);
    int waited;
    waited = 0;
    while (responses == responses_before && waited < ring_response_limit) begin
      @(posedge ring_clk);
      waited++;
    end
    answered = responses != responses_before;
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input word_t data,
                             output word_t read_data);
    int responses_before;
    bit answered;
    responses_before = responses;
    queue_request(write, address, data, TAG_REQUEST);
    wait_response(responses_before, answered);
    if (!answered) begin
      report_error($sformatf("no response to the %s of %h", write ? "write" : "read", address));
      close_request();
    end
    read_data = answered ? response_data : 'x;
  endtask

  task automatic ring_write(input logic [15:0] address, input word_t data);
    word_t echo;
    ring_access(1'b1, address, data, echo);
  endtask

  task automatic ring_read(input logic [15:0] address, output word_t data);
    ring_access(1'b0, address, '0, data);
  endtask

  // Registers of the top and of unmapped space are judged here, those of a
  // pipe by its model
  task automatic ring_expect(input logic [15:0] address, input word_t expected);
    word_t data;
    ring_read(address, data);
    if (data !== expected)
      report_error($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  task automatic set_capacity(input int pipe, input int port, input int queue, input int bytes);
    ring_write(pipe_address(pipe, REG_CAPACITY + 12'(port * NUM_QUEUES + queue)), word_t'(bytes));
  endtask

  task automatic set_rank_map(input int pipe, input int port, input int offset, input int shift);
    ring_write(pipe_address(pipe, REG_RANK_MAP + 12'(port)), {12'b0, 4'(shift), 16'(offset)});
  endtask

  // Queue capacities that leave room for several maximum-length packets
  task automatic configure_pipes(input bit [NUM_PIPES-1:0] pipes, input int queues, input int scale);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      if (pipes[pipe])
        for (int port = 0; port < PORTS_PER_PIPE; port++)
          for (int queue = 0; queue < queues; queue++)
            set_capacity(pipe, port, queue, scale * (queues - queue + 2));
  endtask
