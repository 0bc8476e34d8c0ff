// -----------------------------------------------------------------------------
// kurtatsch.sv  Top level: distributor, ring master, TAP, partitions
// -----------------------------------------------------------------------------

module kurtatsch
  import kurtatsch_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,

  input  logic                           tap_tck,
  input  logic                           tap_tms,
  input  logic                           tap_tdi,
  input  logic                           tap_trst_n,
  output logic                           tap_tdo,

  input  logic                           test_mode,
  input  logic                           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]         scan_out,

  input  logic [NUM_LANES-1:0]           desc_valid,
  input  logic [NUM_LANES*DESC_BITS-1:0] desc_data,
  output logic [NUM_LANES-1:0]           desc_ready,

  output logic [NUM_PIPES-1:0]           dec_valid,
  output logic [NUM_PIPES*DEC_BITS-1:0]  dec_data,
  input  logic [NUM_PIPES-1:0]           occ_valid,
  input  logic [NUM_PIPES*OCC_BITS-1:0]  occ_data,

  input  logic                           ring_in_valid,
  input  logic [RING_BITS-1:0]           ring_in_data,
  output logic                           ring_out_valid,
  output logic [RING_BITS-1:0]           ring_out_data
);

  // ---------------------------------------------------------------------------
  // Spine sizes
  // ---------------------------------------------------------------------------

  // One flop stage drives at most four partition pitches of spine (440 um).
  // A pair without repeaters has a credit round trip of four cycles, and
  // each repeater stage adds one cycle on the bus and one on the credit.
  localparam int SEGMENT_PITCHES = 4;
  localparam int NEAR_DEPTH      = 4;
  localparam int MAX_HOPS        = (NUM_PIPES - 1) / SEGMENT_PITCHES;
  localparam int CREDIT_BITS     = $clog2(NEAR_DEPTH + 2 * MAX_HOPS + 1);
  localparam int PIPE_BITS       = $clog2(NUM_PIPES);
  localparam int PAYLOAD_BITS    = DESC_PIPE_LSB;
  localparam int BUS_BITS        = DESC_BITS + 1;
  localparam int SELECT_SLICES   = 4;

  // A ring-domain stage spans at most two partition pitches, since the ring
  // logic must meet the core period in the test modes and the placement
  // repairs its wires for the functional ring period only.
  localparam int RING_PITCHES     = 2;
  localparam int RING_RESET_DEPTH = NUM_PIPES / RING_PITCHES;

  function automatic int hops(int lane, int pipe);
    return ((lane > pipe) ? lane - pipe : pipe - lane) / SEGMENT_PITCHES;
  endfunction

  function automatic int pair_depth(int lane, int pipe);
    return NEAR_DEPTH + 2 * hops(lane, pipe);
  endfunction

  // Ring reset relay that feeds the leaf chain of a segment
  function automatic int ring_tap(int pipe);
    return ((pipe + 1) / RING_PITCHES < RING_RESET_DEPTH) ? (pipe + 1) / RING_PITCHES : RING_RESET_DEPTH - 1;
  endfunction

  function automatic logic [NUM_PIPES*CREDIT_BITS-1:0] lane_credits(int lane);
    logic [NUM_PIPES*CREDIT_BITS-1:0] credits;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      credits[pipe*CREDIT_BITS +: CREDIT_BITS] = CREDIT_BITS'(pair_depth(lane, pipe));
    end
    return credits;
  endfunction

  // ---------------------------------------------------------------------------
  // Test control and resets
  // ---------------------------------------------------------------------------

  logic                 ring_clock;
  logic                 tck_clock;
  logic                 tck_sense;
  logic [NUM_PIPES-1:0] pipe_test_mode;
  logic [NUM_PIPES-1:0] pipe_scan_en;
  logic                 core_west_rst_n;
  logic [NUM_PIPES-1:0] segment_rst_n;
  logic [NUM_PIPES-1:0] pipe_core_rst_n;
  logic                 ring_master_rst_n;
  logic                 ring_relay [RING_RESET_DEPTH];
  logic [NUM_PIPES-1:0] pipe_ring_rst_n;
  logic                 tap_rst_n;

  kt_test_ctrl u_test_ctrl (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .tap_tck        (tap_tck),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ring_clock     (ring_clock),
    .tck_clock      (tck_clock),
    .tck_sense      (tck_sense),
    .pipe_test_mode (pipe_test_mode),
    .pipe_scan_en   (pipe_scan_en)
  );

  kt_reset_tree #(
    .EAST_TRUNK_PIPE  (SEGMENT_PITCHES),
    .RING_RESET_DEPTH (RING_RESET_DEPTH)
  ) u_reset_tree (
    .core_clk            (core_clk),
    .ring_clk            (ring_clock),
    .tck                 (tck_clock),
    .core_rst_n          (core_rst_n),
    .ring_rst_n          (ring_rst_n),
    .tap_trst_n          (tap_trst_n),
    .core_west_rst_n     (core_west_rst_n),
    .segment_rst_n       (segment_rst_n),
    .pipe_core_rst_n     (pipe_core_rst_n),
    .ring_synced         (ring_relay[0]),
    .ring_master_rst_n   (ring_master_rst_n),
    .tap_rst_n           (tap_rst_n)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Ingress lanes
  // ---------------------------------------------------------------------------

  logic                 send_valid       [NUM_LANES];
  logic [DESC_BITS-1:0] send_data        [NUM_LANES];
  logic [NUM_PIPES-1:0] lane_credit      [NUM_LANES];
  logic [BUS_BITS-1:0]  east_bus         [NUM_LANES][MAX_HOPS+1];
  logic [BUS_BITS-1:0]  west_bus         [NUM_LANES][MAX_HOPS+1];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    kt_lane_fifo #(
      .CREDIT_BITS (CREDIT_BITS),
      .CREDITS     (lane_credits(lane))
    ) u_lane_fifo (
      .core_clk      (core_clk),
      .rst_n         (segment_rst_n[lane]),
      .desc_valid    (desc_valid[lane]),
      .desc_data     (desc_data[lane*DESC_BITS +: DESC_BITS]),
      .desc_ready    (desc_ready[lane]),
      .credit_return (lane_credit[lane]),
      .bus_valid     (send_valid[lane]),
      .bus_data      (send_data[lane])
    );

    assign east_bus[lane][0] = {send_valid[lane], send_data[lane]};
    assign west_bus[lane][0] = {send_valid[lane], send_data[lane]};

    // Stage h of a lane bus sits h segments from the lane, above that pipe
    for (genvar h = 1; h <= MAX_HOPS; h++) begin : g_hop
      if (lane + h * SEGMENT_PITCHES < NUM_PIPES) begin : g_east
        kt_repeater #(
          .WIDTH      (BUS_BITS),
          .RESET_MASK (BUS_BITS'(1) << DESC_BITS)
        ) u_east_repeater (
          .clk   (core_clk),
          .rst_n (segment_rst_n[lane + h * SEGMENT_PITCHES]),
          .d     (east_bus[lane][h-1]),
          .q     (east_bus[lane][h])
        );
      end else begin : g_east_none
        assign east_bus[lane][h] = '0;
      end

      if (lane - h * SEGMENT_PITCHES >= 0) begin : g_west
        kt_repeater #(
          .WIDTH      (BUS_BITS),
          .RESET_MASK (BUS_BITS'(1) << DESC_BITS)
        ) u_west_repeater (
          .clk   (core_clk),
          .rst_n (segment_rst_n[lane - h * SEGMENT_PITCHES]),
          .d     (west_bus[lane][h-1]),
          .q     (west_bus[lane][h])
        );
      end else begin : g_west_none
        assign west_bus[lane][h] = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Spine segments
  // ---------------------------------------------------------------------------

  // The floorplan places every cell under g_spine[p] in the spine above
  // u_pipe<p>, which sets the length of each ring stage below.
  logic [NUM_LANES-1:0]    fifo_valid      [NUM_PIPES];
  logic [PAYLOAD_BITS-1:0] fifo_data       [NUM_PIPES][NUM_LANES];
  logic [NUM_LANES-1:0]    fifo_pop        [NUM_PIPES];
  logic                    pipe_desc_valid [NUM_PIPES];
  logic [PAYLOAD_BITS-1:0] pipe_payload    [NUM_PIPES];
  logic [DESC_BITS-1:0]    pipe_desc_data  [NUM_PIPES];
  logic                    pipe_desc_ready [NUM_PIPES];
  logic                    ring_valid      [NUM_PIPES+1];
  logic [RING_BITS-1:0]    ring_data       [NUM_PIPES+1];
  logic [RING_BITS:0]      return_bus      [NUM_PIPES+1];

  assign return_bus[NUM_PIPES] = {ring_valid[NUM_PIPES], ring_data[NUM_PIPES]};

  for (genvar pipe = 0; pipe < NUM_PIPES; pipe++) begin : g_spine
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_pair
      localparam int HOPS = hops(lane, pipe);

      logic [BUS_BITS-1:0] bus;
      logic                credit;

      assign bus = (pipe >= lane) ? east_bus[lane][HOPS] : west_bus[lane][HOPS];

      kt_pair_fifo #(
        .DEPTH  (pair_depth(lane, pipe)),
        .WIDTH  (PAYLOAD_BITS),
        .SLICES (SELECT_SLICES)
      ) u_pair_fifo (
        .core_clk    (core_clk),
        .rst_n       (segment_rst_n[pipe]),
        .write_valid (bus[DESC_BITS] && bus[DESC_PIPE_LSB +: PIPE_BITS] == PIPE_BITS'(pipe)),
        .write_data  (bus[PAYLOAD_BITS-1:0]),
        .read_valid  (fifo_valid[pipe][lane]),
        .read_data   (fifo_data[pipe][lane]),
        .read_pop    (fifo_pop[pipe][lane]),
        .credit      (credit)
      );

      if (HOPS == 0) begin : g_near
        assign lane_credit[lane][pipe] = credit;
      end else begin : g_far
        kt_repeater #(
          .WIDTH      (1),
          .STAGES     (HOPS),
          .RESET_MASK (1'b1)
        ) u_credit_repeater (
          .clk   (core_clk),
          .rst_n (segment_rst_n[pipe]),
          .d     (credit),
          .q     (lane_credit[lane][pipe])
        );
      end
    end

    kt_pipe_arbiter #(
      .WIDTH  (PAYLOAD_BITS),
      .SLICES (SELECT_SLICES)
    ) u_arbiter (
      .core_clk     (core_clk),
      .rst_n        (segment_rst_n[pipe]),
      .request      (fifo_valid[pipe]),
      .request_data (fifo_data[pipe]),
      .pop          (fifo_pop[pipe]),
      .desc_valid   (pipe_desc_valid[pipe]),
      .desc_data    (pipe_payload[pipe]),
      .desc_ready   (pipe_desc_ready[pipe])
    );

    // The pipe field is this pipe's own number, so it is not stored
    assign pipe_desc_data[pipe] = {PIPE_BITS'(pipe), pipe_payload[pipe]};

    // Ring reset relay, every RING_PITCHES segments
    if (pipe % RING_PITCHES == RING_PITCHES - 1 && (pipe + 1) / RING_PITCHES < RING_RESET_DEPTH) begin : g_ring_relay
      kt_repeater #(
        .WIDTH (1)
      ) u_ring_relay (
        .clk   (ring_clock),
        .rst_n (1'b1),
        .d     (ring_relay[(pipe + 1) / RING_PITCHES - 1]),
        .q     (ring_relay[(pipe + 1) / RING_PITCHES])
      );
    end

    // Ring reset leaf, padded so that every consumer has the same depth
    kt_repeater #(
      .WIDTH  (1),
      .STAGES (RING_RESET_DEPTH - ring_tap(pipe))
    ) u_ring_reset (
      .clk   (ring_clock),
      .rst_n (1'b1),
      .d     (ring_relay[ring_tap(pipe)]),
      .q     (pipe_ring_rst_n[pipe])
    );

    // Ring return from the east end, every RING_PITCHES segments
    if ((NUM_PIPES - 1 - pipe) % RING_PITCHES == 0) begin : g_ring_return
      kt_repeater #(
        .WIDTH      (RING_BITS+1),
        .RESET_MASK ((RING_BITS+1)'(1) << RING_BITS)
      ) u_ring_return (
        .clk   (ring_clock),
        .rst_n (pipe_ring_rst_n[pipe]),
        .d     (return_bus[pipe+1]),
        .q     (return_bus[pipe])
      );
    end else begin : g_ring_wire
      assign return_bus[pipe] = return_bus[pipe+1];
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration ring
  // ---------------------------------------------------------------------------

  kt_ring_master u_ring_master (
    .ring_clk       (ring_clock),
    .rst_n          (ring_master_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pipe_out_valid (ring_valid[0]),
    .pipe_out_data  (ring_data[0]),
    .pipe_in_valid  (return_bus[0][RING_BITS]),
    .pipe_in_data   (return_bus[0][RING_BITS-1:0])
  );

  // ---------------------------------------------------------------------------
  // TAP and memory BIST
  // ---------------------------------------------------------------------------

  logic                        tap_run;
  logic                        tap_reset_state;
  logic [BIST_STATUS_BITS-1:0] bist_status;
  logic                        bist_run;
  logic                        bist_run_east;
  logic [NUM_PIPES-1:0]        pipe_bist_run;
  logic [NUM_PIPES-1:0]        pipe_bist_done;
  logic [4*NUM_PIPES-1:0]      pipe_bist_fail;
  logic [NUM_PIPES-1:0]        bist_done;
  logic [4*NUM_PIPES-1:0]      bist_fail;

  kt_tap u_tap (
    .tck         (tck_clock),
    .rst_n       (tap_rst_n),
    .tms         (tap_tms),
    .tdi         (tap_tdi),
    .tdo         (tap_tdo),
    .bist_status (bist_status),
    .bist_run    (tap_run),
    .reset_state (tap_reset_state)
  );

  kt_bist_sync u_bist_sync (
    .core_clk        (core_clk),
    .rst_n           (core_west_rst_n),
    .tck             (tck_clock),
    .tck_sense       (tck_sense),
    .trst_n          (tap_trst_n),
    .tap_run         (tap_run),
    .tap_reset_state (tap_reset_state),
    .bist_run        (bist_run),
    .pipe_done       (bist_done),
    .pipe_fail       (bist_fail),
    .bist_status     (bist_status)
  );

  // Pipes from SEGMENT_PITCHES eastwards are one repeater stage away
  localparam int EAST_PIPES = NUM_PIPES - SEGMENT_PITCHES;

  kt_repeater #(
    .WIDTH (1)
  ) u_bist_run_east (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (bist_run),
    .q     (bist_run_east)
  );

  kt_repeater #(
    .WIDTH (5*EAST_PIPES)
  ) u_bist_status_east (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({pipe_bist_fail[4*NUM_PIPES-1:4*SEGMENT_PITCHES],
             pipe_bist_done[NUM_PIPES-1:SEGMENT_PITCHES]}),
    .q     ({bist_fail[4*NUM_PIPES-1:4*SEGMENT_PITCHES],
             bist_done[NUM_PIPES-1:SEGMENT_PITCHES]})
  );

  // The western pipes' status is registered once in the core domain as
  // well, so that every status crossing into the TCK domain starts at a top
  // register and the partition pins see an ordinary core_clk path.
  kt_repeater #(
    .WIDTH (5*SEGMENT_PITCHES)
  ) u_bist_status_west (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     ({pipe_bist_fail[4*SEGMENT_PITCHES-1:0],
             pipe_bist_done[SEGMENT_PITCHES-1:0]}),
    .q     ({bist_fail[4*SEGMENT_PITCHES-1:0],
             bist_done[SEGMENT_PITCHES-1:0]})
  );

  assign pipe_bist_run = {{EAST_PIPES{bist_run_east}}, {SEGMENT_PITCHES{bist_run}}};

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------

  // Scan ports stay open until the layout stitches the chains
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PIPE_SCAN_CHAINS-1:0] pipe_scan_out [NUM_PIPES];
  /* verilator lint_on UNUSEDSIGNAL */

  // Decision and occupancy ports of each pipe connect straight to its pins,
  // whose partition registers are the port registers

  kurtatsch_pipe u_pipe0 (
    .core_clk       (core_clk),
    .core_rst_n     (pipe_core_rst_n[0]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (pipe_ring_rst_n[0]),
    .test_mode      (pipe_test_mode[0]),
    .scan_en        (pipe_scan_en[0]),
    .scan_in        ('0),
    .scan_out       (pipe_scan_out[0]),
    .desc_valid     (pipe_desc_valid[0]),
    .desc_data      (pipe_desc_data[0]),
    .desc_ready     (pipe_desc_ready[0]),
    .dec_valid      (dec_valid[0]),
    .dec_data       (dec_data[0*DEC_BITS +: DEC_BITS]),
    .occ_valid      (occ_valid[0]),
    .occ_data       (occ_data[0*OCC_BITS +: OCC_BITS]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .bist_run       (pipe_bist_run[0]),
    .bist_done      (pipe_bist_done[0]),
    .bist_fail      (pipe_bist_fail[0*4 +: 4])
  );

  kurtatsch_pipe u_pipe1 (
    .core_clk       (core_clk),
    .core_rst_n     (pipe_core_rst_n[1]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (pipe_ring_rst_n[1]),
    .test_mode      (pipe_test_mode[1]),
    .scan_en        (pipe_scan_en[1]),
    .scan_in        ('0),
    .scan_out       (pipe_scan_out[1]),
    .desc_valid     (pipe_desc_valid[1]),
    .desc_data      (pipe_desc_data[1]),
    .desc_ready     (pipe_desc_ready[1]),
    .dec_valid      (dec_valid[1]),
    .dec_data       (dec_data[1*DEC_BITS +: DEC_BITS]),
    .occ_valid      (occ_valid[1]),
    .occ_data       (occ_data[1*OCC_BITS +: OCC_BITS]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .bist_run       (pipe_bist_run[1]),
    .bist_done      (pipe_bist_done[1]),
    .bist_fail      (pipe_bist_fail[1*4 +: 4])
  );

  kurtatsch_pipe u_pipe2 (
    .core_clk       (core_clk),
    .core_rst_n     (pipe_core_rst_n[2]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (pipe_ring_rst_n[2]),
    .test_mode      (pipe_test_mode[2]),
    .scan_en        (pipe_scan_en[2]),
    .scan_in        ('0),
    .scan_out       (pipe_scan_out[2]),
    .desc_valid     (pipe_desc_valid[2]),
    .desc_data      (pipe_desc_data[2]),
    .desc_ready     (pipe_desc_ready[2]),
    .dec_valid      (dec_valid[2]),
    .dec_data       (dec_data[2*DEC_BITS +: DEC_BITS]),
    .occ_valid      (occ_valid[2]),
    .occ_data       (occ_data[2*OCC_BITS +: OCC_BITS]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .bist_run       (pipe_bist_run[2]),
    .bist_done      (pipe_bist_done[2]),
    .bist_fail      (pipe_bist_fail[2*4 +: 4])
  );

  kurtatsch_pipe u_pipe3 (
    .core_clk       (core_clk),
    .core_rst_n     (pipe_core_rst_n[3]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (pipe_ring_rst_n[3]),
    .test_mode      (pipe_test_mode[3]),
    .scan_en        (pipe_scan_en[3]),
    .scan_in        ('0),
    .scan_out       (pipe_scan_out[3]),
    .desc_valid     (pipe_desc_valid[3]),
    .desc_data      (pipe_desc_data[3]),
    .desc_ready     (pipe_desc_ready[3]),
    .dec_valid      (dec_valid[3]),
    .dec_data       (dec_data[3*DEC_BITS +: DEC_BITS]),
    .occ_valid      (occ_valid[3]),
    .occ_data       (occ_data[3*OCC_BITS +: OCC_BITS]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .bist_run       (pipe_bist_run[3]),
    .bist_done      (pipe_bist_done[3]),
    .bist_fail      (pipe_bist_fail[3*4 +: 4])
  );

  kurtatsch_pipe u_pipe4 (
    .core_clk       (core_clk),
    .core_rst_n     (pipe_core_rst_n[4]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (pipe_ring_rst_n[4]),
    .test_mode      (pipe_test_mode[4]),
    .scan_en        (pipe_scan_en[4]),
    .scan_in        ('0),
    .scan_out       (pipe_scan_out[4]),
    .desc_valid     (pipe_desc_valid[4]),
    .desc_data      (pipe_desc_data[4]),
    .desc_ready     (pipe_desc_ready[4]),
    .dec_valid      (dec_valid[4]),
    .dec_data       (dec_data[4*DEC_BITS +: DEC_BITS]),
    .occ_valid      (occ_valid[4]),
    .occ_data       (occ_data[4*OCC_BITS +: OCC_BITS]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .bist_run       (pipe_bist_run[4]),
    .bist_done      (pipe_bist_done[4]),
    .bist_fail      (pipe_bist_fail[4*4 +: 4])
  );

  kurtatsch_pipe u_pipe5 (
    .core_clk       (core_clk),
    .core_rst_n     (pipe_core_rst_n[5]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (pipe_ring_rst_n[5]),
    .test_mode      (pipe_test_mode[5]),
    .scan_en        (pipe_scan_en[5]),
    .scan_in        ('0),
    .scan_out       (pipe_scan_out[5]),
    .desc_valid     (pipe_desc_valid[5]),
    .desc_data      (pipe_desc_data[5]),
    .desc_ready     (pipe_desc_ready[5]),
    .dec_valid      (dec_valid[5]),
    .dec_data       (dec_data[5*DEC_BITS +: DEC_BITS]),
    .occ_valid      (occ_valid[5]),
    .occ_data       (occ_data[5*OCC_BITS +: OCC_BITS]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .bist_run       (pipe_bist_run[5]),
    .bist_done      (pipe_bist_done[5]),
    .bist_fail      (pipe_bist_fail[5*4 +: 4])
  );

  kurtatsch_pipe u_pipe6 (
    .core_clk       (core_clk),
    .core_rst_n     (pipe_core_rst_n[6]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (pipe_ring_rst_n[6]),
    .test_mode      (pipe_test_mode[6]),
    .scan_en        (pipe_scan_en[6]),
    .scan_in        ('0),
    .scan_out       (pipe_scan_out[6]),
    .desc_valid     (pipe_desc_valid[6]),
    .desc_data      (pipe_desc_data[6]),
    .desc_ready     (pipe_desc_ready[6]),
    .dec_valid      (dec_valid[6]),
    .dec_data       (dec_data[6*DEC_BITS +: DEC_BITS]),
    .occ_valid      (occ_valid[6]),
    .occ_data       (occ_data[6*OCC_BITS +: OCC_BITS]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .bist_run       (pipe_bist_run[6]),
    .bist_done      (pipe_bist_done[6]),
    .bist_fail      (pipe_bist_fail[6*4 +: 4])
  );

  kurtatsch_pipe u_pipe7 (
    .core_clk       (core_clk),
    .core_rst_n     (pipe_core_rst_n[7]),
    .ring_clk       (ring_clock),
    .ring_rst_n     (pipe_ring_rst_n[7]),
    .test_mode      (pipe_test_mode[7]),
    .scan_en        (pipe_scan_en[7]),
    .scan_in        ('0),
    .scan_out       (pipe_scan_out[7]),
    .desc_valid     (pipe_desc_valid[7]),
    .desc_data      (pipe_desc_data[7]),
    .desc_ready     (pipe_desc_ready[7]),
    .dec_valid      (dec_valid[7]),
    .dec_data       (dec_data[7*DEC_BITS +: DEC_BITS]),
    .occ_valid      (occ_valid[7]),
    .occ_data       (occ_data[7*OCC_BITS +: OCC_BITS]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .bist_run       (pipe_bist_run[7]),
    .bist_done      (pipe_bist_done[7]),
    .bist_fail      (pipe_bist_fail[7*4 +: 4])
  );

endmodule
