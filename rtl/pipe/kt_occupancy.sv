// -----------------------------------------------------------------------------
// kt_occupancy.sv  Queue occupancy from charges and released bytes
// -----------------------------------------------------------------------------

module kt_occupancy
  import kurtatsch_pkg::*;
(
  input  logic                                                       core_clk,
  input  logic                                                       core_rst_n,

  input  logic                                                       occ_valid,
  input  logic [OCC_BITS-1:0]                                        occ_data,
  input  logic                                                       occ_open,

  input  logic                                                       charge_valid,
  input  logic                                                       charge_port,
  input  logic [NUM_QUEUES-1:0]                                      charge_queue,
  input  logic [LENGTH_BITS-1:0]                                     charge_length,

  output logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0][BYTES_BITS-1:0]  occupancy,
  output logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0]                  pending_charge,
  output logic [LENGTH_BITS-1:0]                                     pending_length,
  output logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0]                  pending_release,
  output logic [BYTES_BITS-1:0]                                      pending_bytes,
  output logic [PORTS_PER_PIPE*NUM_QUEUES-1:0]                       underflow
);

  localparam int QUEUE_BITS = $clog2(NUM_QUEUES);
  localparam int WORK_BITS  = BYTES_BITS + 2;

  // ---------------------------------------------------------------------------
  // Occupancy input register
  // ---------------------------------------------------------------------------

  // An update counts only if the port was open before the edge that sampled
  // it, as desc_ready is for descriptors.
  logic                     occ_valid_q;
  logic                     open_seen_q;
  logic                     release_port;
  logic [QUEUE_BITS-1:0]    release_queue;
  logic [BYTES_BITS-1:0]    release_bytes;

  always_ff @(posedge core_clk) begin
    occ_valid_q   <= occ_valid;
    release_port  <= occ_data[OCC_PORT_BIT];
    release_queue <= occ_data[OCC_QUEUE_LSB +: QUEUE_BITS];
    release_bytes <= occ_data[OCC_BYTES_LSB +: BYTES_BITS];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      open_seen_q <= 1'b0;
    else
      open_seen_q <= occ_open;
  end

  // ---------------------------------------------------------------------------
  // Pending charge and release
  // ---------------------------------------------------------------------------

  // A release sampled at edge e and the charge of the descriptor accepted at
  // e-6 wait here together for one cycle and enter the occupancy at e+2. The
  // decision unit adds both to what it reads, so a decision sees them one
  // cycle earlier.
  for (genvar p = 0; p < PORTS_PER_PIPE; p++) begin : port_pending
    for (genvar i = 0; i < NUM_QUEUES; i++) begin : queue
      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          pending_charge[p][i]  <= 1'b0;
          pending_release[p][i] <= 1'b0;
        end else begin
          pending_charge[p][i]  <= charge_valid & (charge_port == 1'(p)) & charge_queue[i];
          pending_release[p][i] <= occ_valid_q & open_seen_q & (release_port == 1'(p))
                                 & (release_queue == QUEUE_BITS'(i));
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    pending_length <= charge_length;
    pending_bytes  <= release_bytes;
  end

  // ---------------------------------------------------------------------------
  // Occupancy update
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < PORTS_PER_PIPE; p++) begin : port
    for (genvar i = 0; i < NUM_QUEUES; i++) begin : queue
      logic [WORK_BITS-1:0] level;

      // occ + charge - release, clamped to the 28-bit range
      assign level = WORK_BITS'(occupancy[p][i])
                   + (pending_charge[p][i] ? WORK_BITS'(pending_length) : '0)
                   - (pending_release[p][i] ? WORK_BITS'(pending_bytes) : '0);

      always_ff @(posedge core_clk) begin
        if (!core_rst_n)
          occupancy[p][i] <= '0;
        else if (level[WORK_BITS-1])
          occupancy[p][i] <= '0;
        else if (level[BYTES_BITS])
          occupancy[p][i] <= '1;
        else
          occupancy[p][i] <= level[BYTES_BITS-1:0];
      end

      always_ff @(posedge core_clk) begin
        if (!core_rst_n)
          underflow[p * NUM_QUEUES + i] <= 1'b0;
        else
          underflow[p * NUM_QUEUES + i] <= level[WORK_BITS-1];
      end
    end
  end

endmodule
