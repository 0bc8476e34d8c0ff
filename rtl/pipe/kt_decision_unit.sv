// -----------------------------------------------------------------------------
// kt_decision_unit.sv  Quantile against free capacity, queue select
// -----------------------------------------------------------------------------

module kt_decision_unit
  import kurtatsch_pkg::*;
#(
  localparam int TAG_BITS   = DESC_LENGTH_LSB + LENGTH_BITS,
  localparam int QUANT_BITS = $clog2(WINDOW) + 1
) (
  input  logic                                                       core_clk,
  input  logic                                                       core_rst_n,

  input  logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0][BYTES_BITS-1:0]  capacity,
  input  logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0][BYTES_BITS-1:0]  occupancy,
  input  logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0]                  pending_charge,
  input  logic [LENGTH_BITS-1:0]                                     pending_length,
  input  logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0]                  pending_release,
  input  logic [BYTES_BITS-1:0]                                      pending_bytes,

  input  logic                                                       s2_port,
  input  logic                                                       s3_valid,
  input  logic                                                       s3_port,
  input  logic                                                       s4_valid,
  input  logic                                                       s4_port,
  input  logic [TAG_BITS-1:0]                                        s4_tag,
  input  logic [QUANT_BITS-1:0]                                      s4_quantile,

  output logic                                                       charge_valid,
  output logic                                                       charge_port,
  output logic [NUM_QUEUES-1:0]                                      charge_queue,
  output logic [LENGTH_BITS-1:0]                                     charge_length,

  output logic                                                       dec_valid,
  output logic [DEC_BITS-1:0]                                        dec_data,
  output logic                                                       busy
);

  localparam int SUM_BITS   = CAP_SUM_BITS;
  localparam int WORK_BITS  = BYTES_BITS + 2;
  localparam int PROD_BITS  = QUANT_BITS + SUM_BITS;
  localparam int FOLD_BITS  = PROD_BITS + 1;
  localparam int SCALE      = $clog2(WINDOW);
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES);
  localparam int HALF       = NUM_QUEUES / 2;

  function automatic logic [WORK_BITS-1:0] majority(logic [WORK_BITS-1:0] a,
                                                    logic [WORK_BITS-1:0] b,
                                                    logic [WORK_BITS-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // ---------------------------------------------------------------------------
  // Total capacity per port
  // ---------------------------------------------------------------------------

  // Two register stages, because the sum only moves on a capacity write.
  logic [PORTS_PER_PIPE-1:0][SUM_BITS-1:0]  total_sum;
  logic [PORTS_PER_PIPE-1:0][SUM_BITS-1:0]  total_carry;
  logic [PORTS_PER_PIPE-1:0][SUM_BITS-1:0]  total;

  for (genvar p = 0; p < PORTS_PER_PIPE; p++) begin : port_total
    logic [NUM_QUEUES-1:0][SUM_BITS-1:0]  operands;
    logic [SUM_BITS-1:0]                  sum;
    logic [SUM_BITS-1:0]                  carry;

    for (genvar i = 0; i < NUM_QUEUES; i++) begin : queue
      assign operands[i] = SUM_BITS'(capacity[p][i]);
    end

    kt_csa_tree #(
      .OPERANDS  (NUM_QUEUES),
      .WIDTH     (SUM_BITS)
    ) u_tree (
      .operands  (operands),
      .sum       (sum),
      .carry     (carry)
    );

    always_ff @(posedge core_clk) begin
      total_sum[p]   <= sum;
      total_carry[p] <= carry;
      total[p]       <= total_sum[p] + total_carry[p];
    end
  end

  // ---------------------------------------------------------------------------
  // S4 free capacity
  // ---------------------------------------------------------------------------

  // The occupancy registers lag by the one charge and release still pending,
  // which are added here. F(i), C(i) and the total of one decision all come
  // from this one state.
  logic [NUM_QUEUES-1:0]                  s3_queue_port;
  logic [NUM_QUEUES-1:0][BYTES_BITS-1:0]  s4_free;
  logic [SUM_BITS-1:0]                    s4_total;

  // Each queue takes its port select from a copy of the S3 port register.
  // One register driving all 460 select inputs set the critical path through
  // its buffer tree.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < NUM_QUEUES; i++)
      s3_queue_port[i] <= s2_port;
  end

  // Each 1 of a two's complement goes into the free bit 0 of a carry row,
  // so level takes one full-adder level and room two.
  for (genvar i = 0; i < NUM_QUEUES; i++) begin : free
    logic [WORK_BITS-1:0]  capacity_bytes;
    logic [WORK_BITS-1:0]  used;
    logic [WORK_BITS-1:0]  charge;
    logic [WORK_BITS-1:0]  release_bytes;
    logic [WORK_BITS-1:0]  level_sum;
    logic [WORK_BITS-1:0]  level_carry;
    logic [WORK_BITS-1:0]  partial_sum;
    logic [WORK_BITS-1:0]  partial_carry;
    logic [WORK_BITS-1:0]  room_sum;
    logic [WORK_BITS-1:0]  room_carry;
    logic [WORK_BITS-1:0]  level;
    logic [WORK_BITS-1:0]  room;
    logic                  port;

    assign port           = s3_queue_port[i];
    assign capacity_bytes = WORK_BITS'(capacity[port][i]);
    assign used           = WORK_BITS'(occupancy[port][i]);
    assign charge         = pending_charge[port][i] ? WORK_BITS'(pending_length) : '0;
    assign release_bytes  = pending_release[port][i] ? WORK_BITS'(pending_bytes) : '0;

    // level = occ + charge - release
    assign level_sum   = used ^ charge ^ ~release_bytes;
    assign level_carry = (majority(used, charge, ~release_bytes) << 1) | WORK_BITS'(1);
    assign level       = level_sum + level_carry;

    // room = cap - level = cap + release - occ - charge
    assign partial_sum   = capacity_bytes ^ release_bytes ^ ~used;
    assign partial_carry = (majority(capacity_bytes, release_bytes, ~used) << 1) | WORK_BITS'(1);
    assign room_sum      = partial_sum ^ partial_carry ^ ~charge;
    assign room_carry    = (majority(partial_sum, partial_carry, ~charge) << 1) | WORK_BITS'(1);
    assign room          = room_sum + room_carry;

    // An occupancy that clamps at 0 leaves the whole capacity free. One that
    // saturates at the top leaves none, which room already shows.
    always_ff @(posedge core_clk) begin
      if (level[WORK_BITS-1])
        s4_free[i] <= capacity_bytes[BYTES_BITS-1:0];
      else if (room[WORK_BITS-1])
        s4_free[i] <= '0;
      else
        s4_free[i] <= room[BYTES_BITS-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    s4_total <= total[s3_port];
  end

  // ---------------------------------------------------------------------------
  // S5 product and cumulative free capacity
  // ---------------------------------------------------------------------------

  // The product is formed negated, as inverted partial products plus one per
  // row, so that each compare in S6 is a plain four-row sum.
  logic [QUANT_BITS:0][FOLD_BITS-1:0]  product_rows;
  logic [FOLD_BITS-1:0]                negated_sum;
  logic [FOLD_BITS-1:0]                negated_carry;

  for (genvar j = 0; j < QUANT_BITS; j++) begin : partial
    assign product_rows[j] = ~(s4_quantile[j] ? FOLD_BITS'(s4_total) << j : FOLD_BITS'(0));
  end

  assign product_rows[QUANT_BITS] = FOLD_BITS'(QUANT_BITS);

  kt_csa_tree #(
    .OPERANDS  (QUANT_BITS + 1),
    .WIDTH     (FOLD_BITS)
  ) u_product (
    .operands  (product_rows),
    .sum       (negated_sum),
    .carry     (negated_carry)
  );

  // C(i) of the lower half from its own tree. The upper half adds the sum of
  // the lower half to a tree of its own queues, four full-adder levels at most.
  logic [NUM_QUEUES-1:0][SUM_BITS-1:0]  cumulative_sum;
  logic [NUM_QUEUES-1:0][SUM_BITS-1:0]  cumulative_carry;

  for (genvar i = 0; i < HALF; i++) begin : lower
    logic [i:0][SUM_BITS-1:0] operands;

    for (genvar j = 0; j <= i; j++) begin : queue
      assign operands[j] = SUM_BITS'(s4_free[j]);
    end

    kt_csa_tree #(
      .OPERANDS  (i + 1),
      .WIDTH     (SUM_BITS)
    ) u_tree (
      .operands  (operands),
      .sum       (cumulative_sum[i]),
      .carry     (cumulative_carry[i])
    );
  end

  for (genvar i = HALF; i < NUM_QUEUES; i++) begin : upper
    logic [i-HALF:0][SUM_BITS-1:0]  own_operands;
    logic [SUM_BITS-1:0]            own_sum;
    logic [SUM_BITS-1:0]            own_carry;
    logic [3:0][SUM_BITS-1:0]       operands;

    for (genvar j = HALF; j <= i; j++) begin : queue
      assign own_operands[j-HALF] = SUM_BITS'(s4_free[j]);
    end

    kt_csa_tree #(
      .OPERANDS  (i - HALF + 1),
      .WIDTH     (SUM_BITS)
    ) u_own (
      .operands  (own_operands),
      .sum       (own_sum),
      .carry     (own_carry)
    );

    assign operands = {cumulative_sum[HALF-1], cumulative_carry[HALF-1], own_sum, own_carry};

    kt_csa_tree #(
      .OPERANDS  (4),
      .WIDTH     (SUM_BITS)
    ) u_tree (
      .operands  (operands),
      .sum       (cumulative_sum[i]),
      .carry     (cumulative_carry[i])
    );
  end

  // Stage registers
  logic                                  s5_valid;
  logic                                  s5_port;
  logic [TAG_BITS-1:0]                   s5_tag;
  logic                                  s5_empty;
  logic [FOLD_BITS-1:0]                  s5_negated_sum;
  logic [FOLD_BITS-1:0]                  s5_negated_carry;
  logic [NUM_QUEUES-1:0][SUM_BITS-1:0]   s5_cumulative_sum;
  logic [NUM_QUEUES-1:0][SUM_BITS-1:0]   s5_cumulative_carry;
  logic [NUM_QUEUES-1:0]                 s5_fits;
  logic [LENGTH_BITS-1:0]                s4_length;

  assign s4_length = s4_tag[DESC_LENGTH_LSB +: LENGTH_BITS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge core_clk) begin
    s5_port             <= s4_port;
    s5_tag              <= s4_tag;
    s5_empty            <= (s4_length == '0);
    s5_negated_sum      <= negated_sum;
    s5_negated_carry    <= negated_carry;
    s5_cumulative_sum   <= cumulative_sum;
    s5_cumulative_carry <= cumulative_carry;
    for (int i = 0; i < NUM_QUEUES; i++)
      s5_fits[i] <= (s4_free[i] >= BYTES_BITS'(s4_length));
  end

  // ---------------------------------------------------------------------------
  // S6 quantile conditions
  // ---------------------------------------------------------------------------

  // q x B <= C(i) x 1024 holds when C(i) x 1024 - q x B is not negative.
  logic [NUM_QUEUES-1:0] quantile_met;

  for (genvar i = 0; i < NUM_QUEUES; i++) begin : compare
    logic [3:0][FOLD_BITS-1:0]  operands;
    logic [FOLD_BITS-1:0]       sum;
    logic [FOLD_BITS-1:0]       carry;
    logic [FOLD_BITS-1:0]       difference;

    assign operands[0] = FOLD_BITS'(s5_cumulative_sum[i]) << SCALE;
    assign operands[1] = FOLD_BITS'(s5_cumulative_carry[i]) << SCALE;
    assign operands[2] = s5_negated_sum;
    assign operands[3] = s5_negated_carry;

    kt_csa_tree #(
      .OPERANDS  (4),
      .WIDTH     (FOLD_BITS)
    ) u_fold (
      .operands  (operands),
      .sum       (sum),
      .carry     (carry)
    );

    assign difference      = sum + carry;
    assign quantile_met[i] = ~difference[FOLD_BITS-1];
  end

  logic                    s6_valid;
  logic                    s6_port;
  logic [TAG_BITS-1:0]     s6_tag;
  logic                    s6_empty;
  logic [NUM_QUEUES-1:0]   s6_quantile_met;
  logic [NUM_QUEUES-1:0]   s6_fits;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge core_clk) begin
    s6_port         <= s5_port;
    s6_tag          <= s5_tag;
    s6_empty        <= s5_empty;
    s6_quantile_met <= quantile_met;
    s6_fits         <= s5_fits;
  end

  // ---------------------------------------------------------------------------
  // S7 queue select and decision register
  // ---------------------------------------------------------------------------

  logic [NUM_QUEUES-1:0]   candidates;
  logic [NUM_QUEUES-1:0]   first_candidate;
  logic [NUM_QUEUES-1:0]   first_quantile_met;
  logic                    enqueue;
  logic [QUEUE_BITS-1:0]   enqueue_queue;
  logic [QUEUE_BITS-1:0]   drop_queue;

  assign candidates = s6_quantile_met & s6_fits;
  assign enqueue    = (|candidates) & ~s6_empty;

  for (genvar i = 0; i < NUM_QUEUES; i++) begin : select
    if (i == 0) begin : lowest
      assign first_candidate[i]    = candidates[i];
      assign first_quantile_met[i] = s6_quantile_met[i];
    end else begin : higher
      assign first_candidate[i]    = candidates[i] & ~|candidates[i-1:0];
      assign first_quantile_met[i] = s6_quantile_met[i] & ~|s6_quantile_met[i-1:0];
    end
  end

  // A drop with no quantile condition met is counted on the last queue.
  always_comb begin
    enqueue_queue = '0;
    drop_queue    = QUEUE_BITS'(NUM_QUEUES - 1);
    for (int i = 0; i < NUM_QUEUES; i++) begin
      if (first_candidate[i])
        enqueue_queue = QUEUE_BITS'(i);
      if (first_quantile_met[i])
        drop_queue = QUEUE_BITS'(i);
    end
  end

  assign charge_valid  = s6_valid & enqueue;
  assign charge_port   = s6_port;
  assign charge_queue  = first_candidate;
  assign charge_length = s6_tag[DESC_LENGTH_LSB +: LENGTH_BITS];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      dec_valid <= 1'b0;
    else
      dec_valid <= s6_valid;
  end

  always_ff @(posedge core_clk) begin
    dec_data[DEC_DROP_BIT]                <= ~enqueue;
    dec_data[DEC_QUEUE_LSB +: QUEUE_BITS] <= enqueue ? enqueue_queue : drop_queue;
    dec_data[DEC_PORT_BIT]                <= s6_port;
    dec_data[TAG_BITS-1:0]                <= s6_tag;
  end

  assign busy = s3_valid | s4_valid | s5_valid | s6_valid | dec_valid;

endmodule
