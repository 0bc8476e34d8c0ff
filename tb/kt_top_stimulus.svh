// -----------------------------------------------------------------------------
// kt_top_stimulus.svh  Descriptor lanes and occupancy releases
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Bench time
  // ---------------------------------------------------------------------------

  longint cycle;
  bit     bench_live;

  // ---------------------------------------------------------------------------
  // Descriptor shape
  // ---------------------------------------------------------------------------

  int unsigned length_low       = 64;
  int unsigned length_high      = 1518;
  int unsigned length_zero_pct  = 0;
  int unsigned length_top_pct   = 0;
  int unsigned rank_repeat_pct  = 0;
  int unsigned rank_low         = 0;
  int unsigned rank_high        = 16'hffff;
  int unsigned lane_change_pct  = 0;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  bit          lane_enable   [NUM_LANES];
  int          lane_target   [NUM_LANES];
  int unsigned lane_idle_pct [NUM_LANES];
  bit          lane_holding  [NUM_LANES];
  desc_t       lane_word     [NUM_LANES];
  int unsigned lane_serial   [NUM_LANES];
  int unsigned lane_rank     [NUM_LANES];
  longint      lane_accepts  [NUM_LANES];
  bit          lane_taken    [NUM_LANES];
  desc_t       lane_script   [NUM_LANES][$];

  // Descriptors taken by the top and not yet decided, by buffer handle
  typedef struct {
    int     lane;
    int     pipe;
    desc_t  word;
    longint accept_edge;
    bit     lossable;
    int     reset_index;
  } sent_t;

  sent_t       sent [int unsigned];
  int unsigned pair_order [NUM_LANES][NUM_PIPES][$];
  int          outstanding;

  function automatic void set_lanes(bit enable, int target, int unsigned idle_pct);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_enable[lane]   = enable;
      lane_target[lane]   = (target == -2) ? NUM_PIPES - 1 - lane : target;
      lane_idle_pct[lane] = idle_pct;
    end
  endfunction

  function automatic desc_t new_descriptor(int lane);
    int pipe;
    int port;
    int rank;
    int length;
    int handle;

    pipe = (lane_target[lane] >= 0) ? lane_target[lane] : int'(random_below(NUM_PIPES));
    port = int'(random_below(PORTS_PER_PIPE));
    if (chance(rank_repeat_pct))
      rank = int'(lane_rank[lane]);
    else
      rank = int'(random_range(rank_low, rank_high));
    lane_rank[lane] = rank;
    if (chance(length_zero_pct))
      length = 0;
    else if (chance(length_top_pct))
      length = (1 << LENGTH_BITS) - 1;
    else
      length = int'(random_range(length_low, length_high));
    handle = (lane << 27) | int'(lane_serial[lane] & 27'h7ff_ffff);
    lane_serial[lane]++;
    return make_desc(pipe, port, rank, length, handle);
  endfunction

  // Handshake at this edge
  function automatic void sample_lane(int lane);
    desc_t       word;
    int unsigned handle;
    int          pipe;

    lane_taken[lane] = 0;
    if (!bench_live || desc_valid[lane] !== 1'b1 || desc_ready[lane] !== 1'b1)
      return;
    word   = lane_word[lane];
    handle = word[DESC_HANDLE_LSB +: HANDLE_BITS];
    pipe   = int'(word[DESC_PIPE_LSB +: 3]);
    sent[handle] = '{lane, pipe, word, cycle, 1'b0, 0};
    pair_order[lane][pipe].push_back(handle);
    outstanding++;
    lane_accepts[lane]++;
    lane_taken[lane] = 1;
  endfunction

  // Valid stays up with stable data until the handshake
  function automatic void drive_lane(int lane);
    if (lane_taken[lane])
      lane_holding[lane] = 0;

    // A descriptor not taken may be withdrawn or replaced
    if (lane_holding[lane] && !lane_taken[lane] && lane_enable[lane] && chance(lane_change_pct)) begin
      if (chance(50))
        lane_holding[lane] = 0;
      else
        lane_word[lane] = new_descriptor(lane);
    end

    if (!lane_holding[lane] && lane_script[lane].size() > 0) begin
      lane_word[lane]    = lane_script[lane].pop_front();
      lane_holding[lane] = 1;
    end
    if (!lane_holding[lane] && lane_enable[lane] && bench_live && !chance(lane_idle_pct[lane])) begin
      lane_word[lane]    = new_descriptor(lane);
      lane_holding[lane] = 1;
    end
    desc_valid[lane] <= lane_holding[lane];
    if (lane_holding[lane])
      desc_data[lane*DESC_BITS +: DESC_BITS] <= lane_word[lane];
    else
      desc_data[lane*DESC_BITS +: DESC_BITS] <= {random32(), random32()};
  endfunction

  function automatic bit lanes_holding();
    foreach (lane_holding[lane])
      if (lane_holding[lane] || lane_script[lane].size() > 0)
        return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Packet buffer and occupancy releases
  // ---------------------------------------------------------------------------

  typedef struct {
    int     bytes;
    longint due;
  } packet_t;

  packet_t     buffer_queue [NUM_PIPES][2*NUM_QUEUES][$];
  longint      buffer_accept_from [NUM_PIPES];
  bit          release_enable;
  int unsigned release_pct       = 100;
  int unsigned release_delay_low  = 16;
  int unsigned release_delay_high = 96;
  bit          release_junk;
  occ_t        release_inject [NUM_PIPES][$];
  occ_t        timed_release  [NUM_PIPES][longint];
  longint      releases_sent;

  function automatic void buffer_packet(int pipe, longint arrival, dec_t decision);
    int index;
    if (decision[DEC_DROP_BIT] || arrival < buffer_accept_from[pipe])
      return;
    index = int'(decision[DEC_PORT_BIT]) * NUM_QUEUES + int'(decision[DEC_QUEUE_LSB +: 3]);
    buffer_queue[pipe][index].push_back('{int'(decision[DEC_LENGTH_LSB +: LENGTH_BITS]),
                                         cycle + longint'(random_range(release_delay_low,
                                                                       release_delay_high))});
  endfunction

  // The packet buffer discards a pipe's packets when the core is reset
  function automatic void flush_buffers();
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      for (int index = 0; index < 2 * NUM_QUEUES; index++)
        buffer_queue[pipe][index].delete();
      buffer_accept_from[pipe] = 64'h7fff_ffff_ffff_ffff;
    end
  endfunction

  function automatic int buffered_packets();
    int count;
    count = 0;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++)
      for (int index = 0; index < 2 * NUM_QUEUES; index++)
        count += buffer_queue[pipe][index].size();
    return count;
  endfunction

  function automatic void drive_release(int pipe);
    int   start;
    int   index;
    occ_t word;
    bit   valid;

    valid = 0;
    word  = {random32()};
    if (timed_release[pipe].exists(cycle + 1)) begin
      word  = timed_release[pipe][cycle + 1];
      valid = 1;
      timed_release[pipe].delete(cycle + 1);
    end else if (release_inject[pipe].size() > 0) begin
      word  = release_inject[pipe].pop_front();
      valid = 1;
    end else if (release_junk) begin
      valid = chance(50);
    end else if (release_enable && chance(release_pct)) begin
      start = int'(random_below(2 * NUM_QUEUES));
      for (int step = 0; step < 2 * NUM_QUEUES && !valid; step++) begin
        index = (start + step) % (2 * NUM_QUEUES);
        if (buffer_queue[pipe][index].size() > 0 && buffer_queue[pipe][index][0].due <= cycle) begin
          word  = make_occ(index / NUM_QUEUES, index % NUM_QUEUES,
                           buffer_queue[pipe][index].pop_front().bytes);
          valid = 1;
        end
      end
    end
    if (valid)
      releases_sent++;
    occ_valid[pipe] <= valid;
    occ_data[pipe*OCC_BITS +: OCC_BITS] <= word;
  endfunction
