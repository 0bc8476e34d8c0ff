// -----------------------------------------------------------------------------
// kt_pipe_regs.sv  Core-domain registers behind the ring bridge
// -----------------------------------------------------------------------------

module kt_pipe_regs
  import kurtatsch_pkg::*;
(
  input  logic                                                  core_clk,
  input  logic                                                  pipe_rst_n,

  input  logic                                                  core_valid,
  input  logic                                                  core_write,
  input  logic [PIPE_ADDR_BITS-1:0]                             core_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RING_BITS-1:0]                                  core_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                                  core_done,
  output logic [RING_BITS-1:0]                                  core_rdata,

  input  logic                                                  regs_open,
  input  logic                                                  counters_open,
  input  logic                                                  fill_init,

  output logic [PORTS_PER_PIPE-1:0][RANK_BITS-1:0]              rank_offset,
  output logic [PORTS_PER_PIPE-1:0][SHIFT_BITS-1:0]             rank_shift,
  output logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0][BYTES_BITS-1:0]  capacity,
  input  logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0][BYTES_BITS-1:0]  occupancy,
  input  logic [PORTS_PER_PIPE*NUM_QUEUES-1:0]                  underflow,

  output logic                                                  snap_req,
  output logic [4:0]                                            snap_index,
  input  logic                                                  snap_done,
  input  logic [COUNTER_BITS-1:0]                               snap_packets,
  input  logic [COUNTER_BITS-1:0]                               snap_bytes,
  output logic                                                  snap_pending,
  output logic                                                  slot_request
);

  localparam int QUEUE_BITS  = $clog2(NUM_QUEUES);
  localparam int FLAG_BITS   = PORTS_PER_PIPE * NUM_QUEUES;
  localparam int INDEX_BITS  = 5;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SNAP,
    REPLY
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  // The bridge holds address and data while core_valid is high. They are
  // copied once and decoded from the copy.
  logic                       served;
  logic                       live;
  logic                       abandoned;
  logic                       request_write;
  logic [PIPE_ADDR_BITS-1:0]  request_addr;
  logic [BYTES_BITS-1:0]      request_data;
  logic                       accept;

  assign accept = (state == IDLE) & core_valid & ~served & regs_open;

  // The bridge abandons an access that a ring reset cuts by dropping
  // core_valid. The access ends here too, in whatever state it waits: it is
  // neither performed nor answered, and a snapshot in flight completes
  // without a reply, so no later access is taken for it.
  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n || state == IDLE)
      abandoned <= 1'b0;
    else if (!core_valid)
      abandoned <= 1'b1;
  end

  assign live = core_valid & ~abandoned;

  always_ff @(posedge core_clk) begin
    if (accept) begin
      request_write <= core_write;
      request_addr  <= core_addr;
      request_data  <= core_wdata[BYTES_BITS-1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  logic                         is_info;
  logic                         is_status;
  logic                         is_rank_map;
  logic                         is_capacity;
  logic                         is_occupancy;
  logic                         is_counter;
  logic                         port_select;
  logic [QUEUE_BITS-1:0]        queue_select;
  logic [INDEX_BITS-1:0]        counter_index;
  logic [1:0]                   counter_word;

  assign is_info      = request_addr == REG_PIPE_INFO;
  assign is_status    = request_addr == REG_STATUS;
  assign is_rank_map  = request_addr[PIPE_ADDR_BITS-1:1] == REG_RANK_MAP[PIPE_ADDR_BITS-1:1];
  assign is_capacity  = request_addr[PIPE_ADDR_BITS-1:4] == REG_CAPACITY[PIPE_ADDR_BITS-1:4];
  assign is_occupancy = request_addr[PIPE_ADDR_BITS-1:4] == REG_OCCUPANCY[PIPE_ADDR_BITS-1:4];
  assign is_counter   = request_addr[PIPE_ADDR_BITS-1:7] == REG_COUNTER[PIPE_ADDR_BITS-1:7];

  assign port_select   = is_rank_map ? request_addr[0] : request_addr[QUEUE_BITS];
  assign queue_select  = request_addr[QUEUE_BITS-1:0];
  assign counter_index = request_addr[INDEX_BITS+1:2];
  assign counter_word  = request_addr[1:0];

  // ---------------------------------------------------------------------------
  // Configuration and status registers
  // ---------------------------------------------------------------------------

  logic                  write_now;
  logic [FLAG_BITS-1:0]  status;

  assign write_now = (state == DECODE) & live & request_write & regs_open;

  for (genvar p = 0; p < PORTS_PER_PIPE; p++) begin : port
    always_ff @(posedge core_clk) begin
      if (!pipe_rst_n) begin
        rank_offset[p] <= '0;
        rank_shift[p]  <= RESET_SHIFT;
      end else if (write_now && is_rank_map && port_select == 1'(p)) begin
        rank_offset[p] <= request_data[RANK_BITS-1:0];
        rank_shift[p]  <= request_data[RANK_BITS +: SHIFT_BITS];
      end
    end

    for (genvar i = 0; i < NUM_QUEUES; i++) begin : queue
      always_ff @(posedge core_clk) begin
        if (!pipe_rst_n)
          capacity[p][i] <= '0;
        else if (write_now && is_capacity && port_select == 1'(p) && queue_select == QUEUE_BITS'(i))
          capacity[p][i] <= request_data[BYTES_BITS-1:0];
      end
    end
  end

  // A flag set in the cycle of a clearing write stays set.
  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n)
      status <= '0;
    else if (write_now && is_status)
      status <= (status & ~request_data[FLAG_BITS-1:0]) | underflow;
    else
      status <= status | underflow;
  end

  // ---------------------------------------------------------------------------
  // Counter holding register
  // ---------------------------------------------------------------------------

  // The snapshot itself stays in the counter unit; only which counter it
  // holds is kept here. Counters are cleared after reset and BIST, so the
  // holding register then holds none.
  logic                    held_valid;
  logic [INDEX_BITS-1:0]   held_index;
  logic                    need_snapshot;

  assign need_snapshot = (counter_word == 2'd0) | ~held_valid | (held_index != counter_index);

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n || fill_init)
      held_valid <= 1'b0;
    else if (state == SNAP && snap_done)
      held_valid <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (state == SNAP && snap_done)
      held_index <= counter_index;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [RING_BITS-1:0]  read_value;
  logic [RING_BITS-1:0]  counter_value;

  always_comb begin
    case (counter_word)
      2'd0:    counter_value = snap_packets[31:0];
      2'd1:    counter_value = RING_BITS'(snap_packets[COUNTER_BITS-1:32]);
      2'd2:    counter_value = snap_bytes[31:0];
      default: counter_value = RING_BITS'(snap_bytes[COUNTER_BITS-1:32]);
    endcase
  end

  always_comb begin
    read_value = '0;
    if (is_info)
      read_value = RING_BITS'(HIST_BINS);
    if (is_status)
      read_value = RING_BITS'(status);
    if (is_rank_map)
      read_value = RING_BITS'({rank_shift[port_select], rank_offset[port_select]});
    if (is_capacity)
      read_value = RING_BITS'(capacity[port_select][queue_select]);
    if (is_occupancy)
      read_value = RING_BITS'(occupancy[port_select][queue_select]);
    if (is_counter)
      read_value = counter_value;
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  logic reply_now;

  always_comb begin
    reply_now = 1'b0;
    if (state == REPLY)
      reply_now = 1'b1;
    if (state == DECODE && regs_open && (!is_counter || request_write))
      reply_now = 1'b1;
    if (state == DECODE && counters_open && is_counter && !request_write && !need_snapshot)
      reply_now = 1'b1;
    if (!live)
      reply_now = 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (!pipe_rst_n) begin
      state        <= IDLE;
      served       <= 1'b0;
      core_done    <= 1'b0;
      snap_req     <= 1'b0;
      slot_request <= 1'b0;
    end else begin
      core_done    <= reply_now;
      snap_req     <= 1'b0;
      slot_request <= 1'b0;
      if (!core_valid)
        served <= 1'b0;
      else if (reply_now)
        served <= 1'b1;
      case (state)
        IDLE:
          if (accept)
            state <= DECODE;
        DECODE:
          if (reply_now || !live)
            state <= IDLE;
          else if (counters_open && is_counter && !request_write) begin
            state        <= SNAP;
            snap_req     <= 1'b1;
            slot_request <= 1'b1;
          end
        SNAP:
          if (snap_done)
            state <= live ? REPLY : IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (reply_now)
      core_rdata <= read_value;
  end

  always_ff @(posedge core_clk) begin
    if (state == DECODE)
      snap_index <= counter_index;
  end

  assign snap_pending = (state == SNAP);

endmodule
