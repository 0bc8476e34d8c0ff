// -----------------------------------------------------------------------------
// kt_model_pkg.sv  Cycle-exact reference model of one partition
// -----------------------------------------------------------------------------

package kt_model_pkg;

  import kurtatsch_pkg::*;

  typedef logic [DESC_BITS-1:0]  desc_t;
  typedef logic [DEC_BITS-1:0]   dec_t;
  typedef logic [OCC_BITS-1:0]   occ_t;
  typedef logic [RING_BITS-1:0]  word_t;

  localparam longint BYTES_MAX    = (64'd1 << BYTES_BITS) - 1;
  localparam longint COUNTER_MASK = (64'd1 << COUNTER_BITS) - 1;
  localparam int     COUNTERS     = 2 * PORTS_PER_PIPE * NUM_QUEUES;

  // A snapshot holds every decision accepted before the request. The
  // occupancy register may trail the occupancy steps by up to a pipeline.
  localparam int COUNTER_SLACK  = 1;
  localparam int OCC_SLACK      = DEC_LATENCY + 1;

  // A response beat seen at a ring_clk falling edge is taken by the next stop
  // at the following rising edge, up to this many core edges later.
  localparam int RING_LEAVE     = 6;

  // ---------------------------------------------------------------------------
  // Field helpers
  // ---------------------------------------------------------------------------

  function automatic int desc_port(desc_t desc);
    return int'(desc[DESC_PORT_BIT]);
  endfunction

  function automatic int desc_rank(desc_t desc);
    return int'(desc[DESC_RANK_LSB +: RANK_BITS]);
  endfunction

  function automatic int desc_length(desc_t desc);
    return int'(desc[DESC_LENGTH_LSB +: LENGTH_BITS]);
  endfunction

  function automatic desc_t make_desc(int pipe, int port, int rank, int length, int handle);
    desc_t desc;
    desc                                   = '0;
    desc[DESC_PIPE_LSB +: 3]               = 3'(pipe);
    desc[DESC_PORT_BIT]                    = 1'(port);
    desc[DESC_RANK_LSB +: RANK_BITS]       = RANK_BITS'(rank);
    desc[DESC_LENGTH_LSB +: LENGTH_BITS]   = LENGTH_BITS'(length);
    desc[DESC_HANDLE_LSB +: HANDLE_BITS]   = HANDLE_BITS'(handle);
    return desc;
  endfunction

  function automatic dec_t make_dec(bit drop, int queue, desc_t desc);
    dec_t dec;
    dec                                    = '0;
    dec[DEC_DROP_BIT]                      = drop;
    dec[DEC_QUEUE_LSB +: 3]                = 3'(queue);
    dec[DEC_PORT_BIT]                      = desc[DESC_PORT_BIT];
    dec[DEC_LENGTH_LSB +: LENGTH_BITS]     = desc[DESC_LENGTH_LSB +: LENGTH_BITS];
    dec[DEC_HANDLE_LSB +: HANDLE_BITS]     = desc[DESC_HANDLE_LSB +: HANDLE_BITS];
    return dec;
  endfunction

  function automatic occ_t make_occ(int port, int queue, int bytes);
    occ_t occ;
    occ                                    = '0;
    occ[OCC_PORT_BIT]                      = 1'(port);
    occ[OCC_QUEUE_LSB +: 3]                = 3'(queue);
    occ[OCC_BYTES_LSB +: BYTES_BITS]       = BYTES_BITS'(bytes);
    return occ;
  endfunction

  function automatic string dec_text(dec_t dec);
    return $sformatf("drop %0d queue %0d port %0d length %0d handle %h",
                     dec[DEC_DROP_BIT], dec[DEC_QUEUE_LSB +: 3], dec[DEC_PORT_BIT],
                     dec[DEC_LENGTH_LSB +: LENGTH_BITS], dec[DEC_HANDLE_LSB +: HANDLE_BITS]);
  endfunction

  // Counter word index {kind, port, queue}
  function automatic int counter_index(int kind, int port, int queue);
    return kind * PORTS_PER_PIPE * NUM_QUEUES + port * NUM_QUEUES + queue;
  endfunction

  function automatic int rank_to_bin(int rank, int offset, int shift);
    int difference;
    int bin;
    difference = rank - offset;
    if (difference < 0)
      return 0;
    bin = difference >> shift;
    if (bin > HIST_BINS - 1)
      bin = HIST_BINS - 1;
    return bin;
  endfunction

  // ---------------------------------------------------------------------------
  // Window and histogram of one port
  // ---------------------------------------------------------------------------

  class kt_window;

    // Each slot holds the lowest and highest bin that its arrival may have
    // entered with. They differ only for arrivals under a rank-map write.
    byte unsigned low_slots  [WINDOW];
    byte unsigned high_slots [WINDOW];
    int           low_hist   [HIST_BINS];
    int           high_hist  [HIST_BINS];
    int           pos;

    function new();
      clear();
    endfunction

    // Fill phase: every slot leaves the last bin until overwritten
    function void clear();
      foreach (low_slots[i]) begin
        low_slots[i]  = byte'(HIST_BINS - 1);
        high_slots[i] = byte'(HIST_BINS - 1);
      end
      foreach (low_hist[i]) begin
        low_hist[i]  = 0;
        high_hist[i] = 0;
      end
      low_hist[HIST_BINS-1]  = WINDOW;
      high_hist[HIST_BINS-1] = WINDOW;
      pos                    = 0;
    endfunction

    // Fewest and most entries that may lie below bin
    function void quantile_range(int bin, output int q_low, output int q_high);
      q_low  = 0;
      q_high = 0;
      for (int b = 0; b < bin; b++) begin
        q_low  += high_hist[b];
        q_high += low_hist[b];
      end
    endfunction

    function void insert(int low_bin, int high_bin);
      low_hist[low_slots[pos]]--;
      high_hist[high_slots[pos]]--;
      low_hist[low_bin]++;
      high_hist[high_bin]++;
      low_slots[pos]  = byte'(low_bin);
      high_slots[pos] = byte'(high_bin);
      pos             = (pos + 1) % WINDOW;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Partition model
  // ---------------------------------------------------------------------------

  typedef struct {
    int     cycle;
    longint packets;
    longint bytes;
  } counter_entry_t;

  typedef struct {
    int     cycle;
    longint value;
  } value_entry_t;

  // A configuration write between its first request beat and its response
  typedef struct {
    int    addr;
    word_t data;
    int    begin_edge;
    int    end_edge;
  } change_t;

  typedef struct {
    bit    valid;
    desc_t desc;
  } arrival_t;

  typedef struct {
    bit    write;
    int    addr;
    word_t data;
    int    begin_edge;
    int    end_edge;
  } access_t;

  // Use: call step() at every core_clk edge with the pin values sampled at
  // that edge, then check() with the decision register seen after it. Ring
  // accesses are reported by ring_begin() when the first request beat is
  // driven and ring_end() when the last response beat has been seen, or
  // ring_abort() when a ring reset loses it. Read data is judged by the
  // model itself. Mismatches are printed and counted in errors.
  class kt_pipe_model;

    string        name;
    int           errors;
    int           error_limit;
    int           decisions;
    int           cycle;

    // Configuration and queue state
    int           offset    [PORTS_PER_PIPE];
    int           shift     [PORTS_PER_PIPE];
    longint       capacity  [PORTS_PER_PIPE][NUM_QUEUES];
    longint       occupancy [PORTS_PER_PIPE][NUM_QUEUES];
    logic [15:0]  status;
    longint       packets   [COUNTERS];
    longint       bytes     [COUNTERS];

    // Window of each port
    kt_window     windows   [PORTS_PER_PIPE];

    // Pipeline bookkeeping
    arrival_t     arrivals  [int];
    occ_t         releases  [int];
    dec_t         charges   [int];
    int           release_done;
    change_t      changes   [$];

    // Reset, init and BIST
    bit           in_reset;
    bit           in_init;
    int           reset_edge;
    bit           cleared;
    bit           bist_previous;
    bit           bist_active;
    bit           bist_ready_fell;
    int           bist_start_edge;
    int           bist_count;
    int           first_reset_edge;

    // Expected decision register after the latest step
    bit           exp_valid;
    bit           exp_free;
    dec_t         exp_data;
    dec_t         exp_candidates [$];
    int           exp_edge;
    arrival_t     exp_arrival;
    bit           checked;

    // Histories for reads under traffic
    counter_entry_t counter_history   [COUNTERS][$];
    value_entry_t   occupancy_history [PORTS_PER_PIPE][NUM_QUEUES][$];
    value_entry_t   status_history    [$];

    // Ring access in flight and reads waiting for the model to catch up
    bit             access_open;
    access_t        access;
    access_t        pending_reads [$];
    bit             holding_valid;
    int             holding_index;
    counter_entry_t holding_candidates [$];

    function new(string name = "pipe");
      this.name        = name;
      errors           = 0;
      error_limit      = 20;
      cycle            = 0;
      decisions        = 0;
      bist_count       = 0;
      first_reset_edge = -1;
      checked          = 1;
      access_open      = 0;
      clear_state();
      in_reset         = 0;
      in_init          = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("MISMATCH %s cycle %0d: %s", name, cycle, text);
    endfunction

    // -------------------------------------------------------------------------
    // State clear after core reset
    // -------------------------------------------------------------------------

    function void clear_state();
      for (int p = 0; p < PORTS_PER_PIPE; p++) begin
        offset[p] = 0;
        shift[p]  = int'(RESET_SHIFT);
        for (int i = 0; i < NUM_QUEUES; i++) begin
          capacity[p][i]  = 0;
          occupancy[p][i] = 0;
          occupancy_history[p][i].delete();
          occupancy_history[p][i].push_back('{cycle, 0});
        end
      end
      restart_windows();
      status = '0;
      status_history.delete();
      status_history.push_back('{cycle, 0});
      clear_counters();
      arrivals.delete();
      releases.delete();
      charges.delete();
      changes.delete();
      release_done    = cycle;
      bist_active     = 0;
      bist_ready_fell = 0;
    endfunction

    function void clear_counters();
      while (pending_reads.size() > 0)
        judge_read(pending_reads.pop_front());
      for (int c = 0; c < COUNTERS; c++) begin
        packets[c] = 0;
        bytes[c]   = 0;
        counter_history[c].delete();
        counter_history[c].push_back('{cycle, 0, 0});
      end
      holding_valid = 0;

      // Counter reads wait for the clear, so an open one snapshots after it
      if (access_open && access.begin_edge < cycle)
        access.begin_edge = cycle;
    endfunction

    function void restart_windows();
      for (int p = 0; p < PORTS_PER_PIPE; p++)
        windows[p] = new();
    endfunction

    // -------------------------------------------------------------------------
    // One core_clk edge
    // -------------------------------------------------------------------------

    // rst_n, bist_run, desc_valid, desc and the occupancy pins are the values
    // sampled at this edge; ready is desc_ready as driven before it.
    function void step(bit rst_n, bit bist_run, bit ready, bit desc_valid, desc_t desc,
                       bit occ_valid, occ_t occ);
      bit accepted;

      if (!checked)
        fail("check() was not called after the previous step");
      checked = 0;
      cycle++;
      accepted = desc_valid && ready;

      // Core reset: the decision due at the first low edge still leaves, and
      // everything accepted after it is lost
      if (in_reset && !cleared) begin
        clear_state();
        cleared = 1;
      end
      if (!rst_n) begin
        if (!in_reset) begin
          in_reset   = 1;
          cleared    = 0;
          reset_edge = cycle;
          if (first_reset_edge < 0)
            first_reset_edge = cycle;
        end
      end else if (in_reset) begin
        in_reset     = 0;
        in_init      = 1;
      end

      // End of init or of BIST seen on desc_ready
      if (!in_reset && in_init && ready)
        in_init = 0;
      if (bist_active && !ready && cycle >= bist_start_edge + 2)
        bist_ready_fell = 1;
      if (bist_active && bist_ready_fell && ready) begin
        bist_active = 0;
        restart_windows();
        clear_counters();
      end

      // BIST start on a rising edge of bist_run. One during the init after
      // a core reset runs before desc_ready first rises, so it only lengthens
      // the init as seen here.
      if (!in_reset && !in_init && bist_run && !bist_previous && !bist_active) begin
        bist_active     = 1;
        bist_ready_fell = 0;
        bist_start_edge = cycle;
        bist_count++;
      end
      bist_previous = bist_run;

      // Record this edge's arrival and release
      if (accepted && first_reset_edge < 0)
        fail("descriptor accepted before the first core reset");
      if (accepted && !in_reset && !in_init)
        arrivals[cycle] = '{1'b1, desc};
      if (occ_valid && !in_reset && !in_init)
        releases[cycle] = occ;

      // Occupancy updates that decisions from now on include
      while (release_done < cycle - DEC_LATENCY + RELEASE_LEAD) begin
        release_done++;
        apply_occupancy(release_done);
      end

      commit_changes(cycle - DEC_LATENCY);
      predict(cycle - DEC_LATENCY);
      serve_reads();
    endfunction

    // Releases sampled at edge t meet the charge of the descriptor accepted
    // CHARGE_LAG + RELEASE_LEAD edges earlier in one occupancy update.
    function void apply_occupancy(int t);
      int     charge_edge;
      longint charge    [PORTS_PER_PIPE][NUM_QUEUES];
      longint release_b [PORTS_PER_PIPE][NUM_QUEUES];
      longint value;
      bit     touched;
      int     p;
      int     i;

      charge_edge = t - CHARGE_LAG - RELEASE_LEAD;
      foreach (charge[a, b]) begin
        charge[a][b]    = 0;
        release_b[a][b] = 0;
      end
      touched = 0;
      if (charges.exists(charge_edge)) begin
        p = int'(charges[charge_edge][DEC_PORT_BIT]);
        i = int'(charges[charge_edge][DEC_QUEUE_LSB +: 3]);
        charge[p][i] = longint'(charges[charge_edge][DEC_LENGTH_LSB +: LENGTH_BITS]);
        charges.delete(charge_edge);
        touched = 1;
      end
      if (releases.exists(t)) begin
        p = int'(releases[t][OCC_PORT_BIT]);
        i = int'(releases[t][OCC_QUEUE_LSB +: 3]);
        release_b[p][i] = longint'(releases[t][OCC_BYTES_LSB +: BYTES_BITS]);
        releases.delete(t);
        touched = 1;
      end
      if (!touched)
        return;
      for (int a = 0; a < PORTS_PER_PIPE; a++) begin
        for (int b = 0; b < NUM_QUEUES; b++) begin
          if (charge[a][b] == 0 && release_b[a][b] == 0)
            continue;
          value = occupancy[a][b] + charge[a][b] - release_b[a][b];
          if (value < 0) begin
            value = 0;
            status[a * NUM_QUEUES + b] = 1'b1;
            status_history.push_back('{t, longint'(status)});
          end
          if (value > BYTES_MAX)
            value = BYTES_MAX;
          occupancy[a][b] = value;
          occupancy_history[a][b].push_back('{t, value});
          if (occupancy_history[a][b].size() > 4096)
            void'(occupancy_history[a][b].pop_front());
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Configuration writes
    // -------------------------------------------------------------------------

    function bit change_port(int addr, output int port);
      if (addr >= int'(REG_RANK_MAP) && addr < int'(REG_RANK_MAP) + PORTS_PER_PIPE) begin
        port = addr - int'(REG_RANK_MAP);
        return 1;
      end
      if (addr >= int'(REG_CAPACITY) && addr < int'(REG_CAPACITY) + PORTS_PER_PIPE * NUM_QUEUES) begin
        port = (addr - int'(REG_CAPACITY)) / NUM_QUEUES;
        return 1;
      end
      port = -1;
      return 0;
    endfunction

    function bit is_rank_map(int addr);
      return addr >= int'(REG_RANK_MAP) && addr < int'(REG_RANK_MAP) + PORTS_PER_PIPE;
    endfunction

    // Apply a register value at once (quiet ports, or after a lost access)
    function void set_register(int addr, word_t data);
      int port;
      if (is_rank_map(addr)) begin
        port         = addr - int'(REG_RANK_MAP);
        offset[port] = int'(data[15:0]);
        shift[port]  = int'(data[19:16]);
      end else if (change_port(addr, port)) begin
        capacity[port][(addr - int'(REG_CAPACITY)) % NUM_QUEUES] = longint'(data[BYTES_BITS-1:0]);
      end else if (addr == int'(REG_STATUS)) begin
        status = status & ~data[15:0];
        status_history.push_back('{release_done, longint'(status)});
      end
    endfunction

    // Commit writes whose response left before descriptor k was accepted
    function void commit_changes(int k);
      while (changes.size() > 0 && changes[0].end_edge >= 0 && changes[0].end_edge < k) begin
        set_register(changes[0].addr, changes[0].data);
        void'(changes.pop_front());
      end
    endfunction

    function bit in_free_window(int k, int port, output bit rank_change, output int new_offset,
                                output int new_shift);
      int p;
      rank_change = 0;
      new_offset  = 0;
      new_shift   = 0;
      foreach (changes[c]) begin
        if (!change_port(changes[c].addr, p) || p != port)
          continue;
        if (k < changes[c].begin_edge)
          continue;
        if (changes[c].end_edge >= 0 && k > changes[c].end_edge)
          continue;
        if (is_rank_map(changes[c].addr)) begin
          rank_change = 1;
          new_offset  = int'(changes[c].data[15:0]);
          new_shift   = int'(changes[c].data[19:16]);
        end
        return 1;
      end
      return 0;
    endfunction

    // -------------------------------------------------------------------------
    // Decision rule
    // -------------------------------------------------------------------------

    function dec_t decide(desc_t desc, int q);
      int     port;
      int     length;
      longint total;
      longint free_bytes;
      longint cumulative;
      longint q_total;
      int     queue;
      int     drop_queue;
      port       = desc_port(desc);
      length     = desc_length(desc);
      total      = 0;
      for (int i = 0; i < NUM_QUEUES; i++)
        total += capacity[port][i];
      q_total    = longint'(q) * total;
      cumulative = 0;
      queue      = -1;
      drop_queue = -1;
      for (int i = 0; i < NUM_QUEUES; i++) begin
        free_bytes = capacity[port][i] - occupancy[port][i];
        if (free_bytes < 0)
          free_bytes = 0;
        cumulative += free_bytes;
        if (q_total <= cumulative * WINDOW) begin
          if (drop_queue < 0)
            drop_queue = i;
          if (queue < 0 && free_bytes >= length && length != 0)
            queue = i;
        end
      end
      if (queue >= 0)
        return make_dec(1'b0, queue, desc);
      return make_dec(1'b1, (drop_queue >= 0) ? drop_queue : NUM_QUEUES - 1, desc);
    endfunction

    // Lowest queue whose quantile test passes, NUM_QUEUES when none does
    function int lowest_passing(int port, longint q);
      longint total;
      longint free_bytes;
      longint cumulative;
      total = 0;
      for (int i = 0; i < NUM_QUEUES; i++)
        total += capacity[port][i];
      cumulative = 0;
      for (int i = 0; i < NUM_QUEUES; i++) begin
        free_bytes = capacity[port][i] - occupancy[port][i];
        if (free_bytes < 0)
          free_bytes = 0;
        cumulative += free_bytes;
        if (q * total <= cumulative * WINDOW)
          return i;
      end
      return NUM_QUEUES;
    endfunction

    // Largest q whose lowest passing queue is still queue i
    function longint last_quantile(int port, int i);
      longint total;
      longint free_bytes;
      longint cumulative;
      total      = 0;
      cumulative = 0;
      for (int j = 0; j < NUM_QUEUES; j++) begin
        total += capacity[port][j];
        free_bytes = capacity[port][j] - occupancy[port][j];
        if (free_bytes < 0)
          free_bytes = 0;
        if (j <= i)
          cumulative += free_bytes;
      end
      if (total == 0)
        return WINDOW;
      return (cumulative * WINDOW) / total;
    endfunction

    // Every decision that a quantile from q_low to q_high gives. The
    // decision only moves where the lowest passing queue does.
    function void add_candidates(desc_t desc, int q_low, int q_high);
      dec_t   dec;
      bit     known;
      int     port;
      int     passing;
      longint q;
      port = desc_port(desc);
      q    = q_low;
      while (q <= q_high) begin
        dec   = decide(desc, int'(q));
        known = 0;
        foreach (exp_candidates[c])
          if (exp_candidates[c] == dec)
            known = 1;
        if (!known)
          exp_candidates.push_back(dec);
        passing = lowest_passing(port, q);
        if (passing >= NUM_QUEUES)
          break;
        q = last_quantile(port, passing) + 1;
      end
    endfunction

    // Expected decision register contents for the descriptor accepted at k
    function void predict(int k);
      bit     rank_change;
      int     new_offset;
      int     new_shift;
      int     port;
      int     bin;
      int     q_low;
      int     q_high;

      exp_valid    = 0;
      exp_free     = 0;
      exp_edge     = k;
      exp_candidates.delete();
      exp_arrival  = '{1'b0, '0};
      if (!arrivals.exists(k))
        return;
      exp_arrival = arrivals[k];
      arrivals.delete(k);

      exp_valid = 1;
      port      = desc_port(exp_arrival.desc);
      exp_free  = in_free_window(k, port, rank_change, new_offset, new_shift);
      if (exp_free) begin
        exp_data = make_dec(1'b1, 0, exp_arrival.desc);
        return;
      end
      bin = rank_to_bin(desc_rank(exp_arrival.desc), offset[port], shift[port]);
      windows[port].quantile_range(bin, q_low, q_high);
      add_candidates(exp_arrival.desc, q_low, q_high);
      exp_data = exp_candidates[0];
    endfunction

    // -------------------------------------------------------------------------
    // Decision check
    // -------------------------------------------------------------------------

    // Compares the decision register seen after the latest edge with the
    // prediction, then takes the seen decision for charges and counters.
    function bit check(bit dec_valid, dec_t dec_data);
      bit     ok;
      int     port;
      bit     rank_change;
      int     new_offset;
      int     new_shift;
      int     old_bin;
      int     new_bin;
      dec_t   free_mask;

      checked = 1;
      ok      = 1;

      // The decision register holds its power-up state until the first
      // reset edge has been registered
      if (first_reset_edge < 0 || cycle <= first_reset_edge)
        return ok;

      if (!exp_valid) begin
        if (dec_valid) begin
          fail($sformatf("decision with no descriptor: %s", dec_text(dec_data)));
          ok = 0;
        end
        return ok;
      end
      if (!dec_valid) begin
        fail($sformatf("missing decision for the descriptor accepted at edge %0d: %s",
                       exp_edge, dec_text(exp_data)));
        return 0;
      end

      // Free window: only the descriptor's own fields are fixed, and the
      // arrival enters the window with its old or its new bin
      port = desc_port(exp_arrival.desc);
      if (exp_free) begin
        free_mask = '1;
        free_mask[DEC_DROP_BIT] = 1'b0;
        free_mask[DEC_QUEUE_LSB +: 3] = 3'b000;
        if ((dec_data & free_mask) != (exp_data & free_mask)) begin
          fail($sformatf("decision fields of the descriptor accepted at edge %0d: seen %s, expected %s",
                         exp_edge, dec_text(dec_data), dec_text(exp_data)));
          ok = 0;
        end
        if (desc_length(exp_arrival.desc) == 0 && !dec_data[DEC_DROP_BIT]) begin
          fail($sformatf("length 0 enqueued: %s", dec_text(dec_data)));
          ok = 0;
        end
        void'(in_free_window(exp_edge, port, rank_change, new_offset, new_shift));
        old_bin = rank_to_bin(desc_rank(exp_arrival.desc), offset[port], shift[port]);
        new_bin = rank_change ? rank_to_bin(desc_rank(exp_arrival.desc), new_offset, new_shift)
                              : old_bin;
        windows[port].insert((old_bin < new_bin) ? old_bin : new_bin,
                             (old_bin < new_bin) ? new_bin : old_bin);
        account(exp_edge, dec_data);
        return ok;
      end

      // Exact decision, among those of the window's quantile range
      ok = 0;
      foreach (exp_candidates[c])
        if (exp_candidates[c] == dec_data)
          ok = 1;
      if (!ok)
        fail($sformatf("descriptor accepted at edge %0d (rank %0d): seen %s, expected %s",
                       exp_edge, desc_rank(exp_arrival.desc), dec_text(dec_data), dec_text(exp_data)));
      new_bin = rank_to_bin(desc_rank(exp_arrival.desc), offset[port], shift[port]);
      windows[port].insert(new_bin, new_bin);
      account(exp_edge, dec_data);
      return ok;
    endfunction

    // Charge and counters of a decision
    function void account(int k, dec_t dec);
      int index;
      int length;
      int kind;
      decisions++;
      length = int'(dec[DEC_LENGTH_LSB +: LENGTH_BITS]);
      kind   = int'(dec[DEC_DROP_BIT]);
      index  = counter_index(kind, int'(dec[DEC_PORT_BIT]), int'(dec[DEC_QUEUE_LSB +: 3]));
      if (!kind)
        charges[k] = dec;
      packets[index] = (packets[index] + 1) & COUNTER_MASK;
      bytes[index]   = (bytes[index] + length) & COUNTER_MASK;
      counter_history[index].push_back('{k, packets[index], bytes[index]});
      if (counter_history[index].size() > 4096)
        void'(counter_history[index].pop_front());
    endfunction

    // -------------------------------------------------------------------------
    // Ring accesses
    // -------------------------------------------------------------------------

    // First request beat about to enter ring_in (addr is the pipe's 12 bits)
    function void ring_begin(bit write, int addr, word_t data);
      int port;
      if (access_open)
        fail("ring access begun while another is open");
      access_open = 1;
      access      = '{write, addr, data, cycle + 1, -1};
      if (write && (change_port(addr, port) || addr == int'(REG_STATUS)))
        changes.push_back('{addr, data, cycle + 1, -1});
    endfunction

    // Last response beat seen on ring_out, with its data word
    function void ring_end(word_t data);
      if (!access_open) begin
        fail("ring response with no access open");
        return;
      end
      access_open     = 0;
      access.end_edge = cycle + RING_LEAVE;
      foreach (changes[c])
        if (changes[c].end_edge < 0)
          changes[c].end_edge = cycle + RING_LEAVE;
      if (access.write) begin
        if (data != access.data)
          fail($sformatf("write response to %03h echoes %h, expected %h", access.addr, data, access.data));
        return;
      end
      access.data = data;
      pending_reads.push_back(access);
    endfunction

    // Access lost by a ring reset: a write may or may not have been done
    // and stays free until the bench reads the register and calls set_register.
    function void ring_abort();
      access_open = 0;
      for (int c = changes.size() - 1; c >= 0; c--)
        if (changes[c].end_edge < 0)
          changes.delete(c);
    endfunction

    // Register value the partition must return when nothing is in flight
    function word_t register_value(int addr);
      int index;
      word_t value;
      value = '0;
      if (addr == int'(REG_PIPE_INFO))
        value[7:0] = 8'(HIST_BINS);
      else if (addr == int'(REG_STATUS))
        value[15:0] = status;
      else if (is_rank_map(addr)) begin
        value[15:0]  = 16'(offset[addr - int'(REG_RANK_MAP)]);
        value[19:16] = 4'(shift[addr - int'(REG_RANK_MAP)]);
      end else if (addr >= int'(REG_CAPACITY) && addr < int'(REG_CAPACITY) + PORTS_PER_PIPE * NUM_QUEUES)
        value = word_t'(capacity[(addr - int'(REG_CAPACITY)) / NUM_QUEUES][(addr - int'(REG_CAPACITY)) % NUM_QUEUES]);
      else if (addr >= int'(REG_OCCUPANCY) && addr < int'(REG_OCCUPANCY) + PORTS_PER_PIPE * NUM_QUEUES)
        value = word_t'(occupancy[(addr - int'(REG_OCCUPANCY)) / NUM_QUEUES][(addr - int'(REG_OCCUPANCY)) % NUM_QUEUES]);
      else if (addr >= int'(REG_COUNTER) && addr < int'(REG_COUNTER) + COUNTERS * 4) begin
        index = (addr - int'(REG_COUNTER)) / 4;
        value = counter_word(packets[index], bytes[index], (addr - int'(REG_COUNTER)) % 4);
      end
      return value;
    endfunction

    function word_t counter_word(longint packet_count, longint byte_count, int word);
      case (word)
        0:       return word_t'(packet_count[31:0]);
        1:       return word_t'(packet_count[45:32]);
        2:       return word_t'(byte_count[31:0]);
        default: return word_t'(byte_count[45:32]);
      endcase
    endfunction

    // Reads are judged once every decision of their window is known
    function void serve_reads();
      while (pending_reads.size() > 0
             && pending_reads[0].end_edge + DEC_LATENCY + 1 <= cycle
             && pending_reads[0].end_edge <= release_done)
        judge_read(pending_reads.pop_front());
    endfunction

    function bit value_in(value_entry_t history [$], int first, int last, longint value,
                          longint mask);
      longint current;
      current = -1;
      foreach (history[e]) begin
        if (history[e].cycle <= first)
          current = history[e].value;
        else if (history[e].cycle <= last && (history[e].value & mask) == (value & mask))
          return 1;
      end
      return current >= 0 && (current & mask) == (value & mask);
    endfunction

    function void judge_read(access_t read);
      int     index;
      int     word;
      int     port;
      int     queue;
      longint current_packets;
      longint current_bytes;
      counter_entry_t kept [$];

      // Counters through the holding register
      if (read.addr >= int'(REG_COUNTER) && read.addr < int'(REG_COUNTER) + COUNTERS * 4) begin
        index = (read.addr - int'(REG_COUNTER)) / 4;
        word  = (read.addr - int'(REG_COUNTER)) % 4;
        if (word == 0 || !holding_valid || holding_index != index) begin
          holding_valid = 1;
          holding_index = index;
          holding_candidates.delete();
          current_packets = -1;
          for (int e = 0; e < counter_history[index].size(); e++) begin
            if (counter_history[index][e].cycle <= read.begin_edge - COUNTER_SLACK) begin
              current_packets = counter_history[index][e].packets;
              current_bytes   = counter_history[index][e].bytes;
            end else if (counter_history[index][e].cycle <= read.end_edge)
              holding_candidates.push_back(counter_history[index][e]);
          end
          if (current_packets >= 0)
            holding_candidates.push_front('{read.begin_edge, current_packets, current_bytes});
        end
        foreach (holding_candidates[c])
          if (counter_word(holding_candidates[c].packets, holding_candidates[c].bytes, word) == read.data)
            kept.push_back(holding_candidates[c]);
        if (kept.size() == 0)
          fail($sformatf("counter %0d word %0d reads %h, expected %h", index, word, read.data,
                         (holding_candidates.size() > 0)
                           ? counter_word(holding_candidates[0].packets, holding_candidates[0].bytes, word)
                           : word_t'(0)));
        else
          holding_candidates = kept;
        return;
      end

      // Occupancy and status may move during the read
      if (read.addr >= int'(REG_OCCUPANCY) && read.addr < int'(REG_OCCUPANCY) + PORTS_PER_PIPE * NUM_QUEUES) begin
        port  = (read.addr - int'(REG_OCCUPANCY)) / NUM_QUEUES;
        queue = (read.addr - int'(REG_OCCUPANCY)) % NUM_QUEUES;
        if (read.data[31:BYTES_BITS] != 0
            || !value_in(occupancy_history[port][queue], read.begin_edge - OCC_SLACK, read.end_edge,
                         longint'(read.data), BYTES_MAX))
          fail($sformatf("OCCUPANCY %0d.%0d reads %h, expected %h", port, queue, read.data,
                         occupancy[port][queue]));
        return;
      end
      if (read.addr == int'(REG_STATUS)) begin
        if (read.data[31:16] != 0
            || !value_in(status_history, read.begin_edge - OCC_SLACK, read.end_edge,
                         longint'(read.data), 64'hffff))
          fail($sformatf("STATUS reads %h, expected %h", read.data, status));
        return;
      end

      // Everything else is static while no write is in flight
      commit_changes(read.end_edge + 1);
      if (read.data != register_value(read.addr))
        fail($sformatf("register %03h reads %h, expected %h", read.addr, read.data,
                       register_value(read.addr)));
    endfunction

    // Counters of the model as committed so far
    function longint counter_packets(int index);
      return packets[index];
    endfunction

    function longint counter_bytes(int index);
      return bytes[index];
    endfunction

    // Quiet means nothing is in the pipeline, queued or waiting to be judged
    function bit quiet();
      return arrivals.size() == 0 && releases.size() == 0 && charges.size() == 0
             && pending_reads.size() == 0 && !access_open;
    endfunction

  endclass

endpackage
