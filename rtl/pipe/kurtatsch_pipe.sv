// -----------------------------------------------------------------------------
// kurtatsch_pipe.sv  Admission partition of one egress pipe
// -----------------------------------------------------------------------------

module kurtatsch_pipe
  import kurtatsch_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PIPE_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PIPE_SCAN_CHAINS-1:0]  scan_out,

  input  logic                         desc_valid,
  input  logic [DESC_BITS-1:0]         desc_data,
  output logic                         desc_ready,

  output logic                         dec_valid,
  output logic [DEC_BITS-1:0]          dec_data,

  input  logic                         occ_valid,
  input  logic [OCC_BITS-1:0]          occ_data,

  input  logic                         ring_in_valid,
  input  logic [RING_BITS-1:0]         ring_in_data,
  output logic                         ring_out_valid,
  output logic [RING_BITS-1:0]         ring_out_data,

  input  logic                         bist_run,
  output logic                         bist_done,
  output logic [3:0]                   bist_fail
);

  localparam int TAG_BITS     = DESC_LENGTH_LSB + LENGTH_BITS;
  localparam int QUANT_BITS   = $clog2(WINDOW) + 1;
  localparam int WINDOW_WORDS = WINDOW / 8;
  localparam int WINDOW_ADDR  = $clog2(WINDOW_WORDS);
  localparam int WINDOW_BITS  = 64;
  localparam int COUNT_WORDS  = 32;
  localparam int COUNT_ADDR   = $clog2(COUNT_WORDS);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset and sequencing
  // ---------------------------------------------------------------------------

  logic  pipe_rst_n;
  logic  occ_open;
  logic  regs_open;
  logic  counters_open;
  logic  fill_init;
  logic  clear_start;
  logic  clear_busy;
  logic  bist_start;
  logic  bist_clear;
  logic  bist_busy;
  logic  bist_en;
  logic  counter_idle;
  logic  snap_pending;
  logic  slot_request;
  logic  pipe_busy;
  logic  window_busy;
  logic  decision_busy;

  kt_reset_ctrl u_reset_ctrl (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .bist_run       (bist_run),
    .pipe_busy      (pipe_busy),
    .counter_idle   (counter_idle),
    .clear_busy     (clear_busy),
    .bist_busy      (bist_busy),
    .snap_pending   (snap_pending),
    .slot_request   (slot_request),
    .pipe_rst_n     (pipe_rst_n),
    .desc_ready     (desc_ready),
    .occ_open       (occ_open),
    .regs_open      (regs_open),
    .counters_open  (counters_open),
    .fill_init      (fill_init),
    .clear_start    (clear_start),
    .bist_start     (bist_start),
    .bist_clear     (bist_clear)
  );

  // ---------------------------------------------------------------------------
  // Configuration ring
  // ---------------------------------------------------------------------------

  logic                       access_valid;
  logic                       access_write;
  logic [PIPE_ADDR_BITS-1:0]  access_addr;
  logic [RING_BITS-1:0]       access_wdata;
  logic                       access_done;
  logic [RING_BITS-1:0]       access_rdata;
  logic                       core_valid;
  logic                       core_write;
  logic [PIPE_ADDR_BITS-1:0]  core_addr;
  logic [RING_BITS-1:0]       core_wdata;
  logic                       core_done;
  logic [RING_BITS-1:0]       core_rdata;

  // The ring domain runs on the ring_clk pin in every mode. In test mode the
  // top drives that pin from core_clk through its own ring clock
  // multiplexer, so the partition has none: its timing views then time the
  // ring pins from the clock pin that clocks the ring registers in every
  // mode.
  kt_ring_stop u_ring_stop (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .acc_valid       (access_valid),
    .acc_write       (access_write),
    .acc_addr        (access_addr),
    .acc_wdata       (access_wdata),
    .acc_done        (access_done),
    .acc_rdata       (access_rdata)
  );

  kt_reg_bridge u_reg_bridge (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (pipe_rst_n),
    .ring_valid      (access_valid),
    .ring_write      (access_write),
    .ring_addr       (access_addr),
    .ring_wdata      (access_wdata),
    .ring_done       (access_done),
    .ring_rdata      (access_rdata),
    .core_valid      (core_valid),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_done       (core_done),
    .core_rdata      (core_rdata)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic [PORTS_PER_PIPE-1:0][RANK_BITS-1:0]                   rank_offset;
  logic [PORTS_PER_PIPE-1:0][SHIFT_BITS-1:0]                  rank_shift;
  logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0][BYTES_BITS-1:0]  capacity;
  logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0][BYTES_BITS-1:0]  occupancy;
  logic [PORTS_PER_PIPE*NUM_QUEUES-1:0]                       underflow;
  logic                                                       snap_req;
  logic [4:0]                                                 snap_index;
  logic                                                       snap_done;
  logic [COUNTER_BITS-1:0]                                    snap_packets;
  logic [COUNTER_BITS-1:0]                                    snap_bytes;

  kt_pipe_regs u_pipe_regs (
    .core_clk       (core_clk),
    .pipe_rst_n     (pipe_rst_n),
    .core_valid     (core_valid),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_done      (core_done),
    .core_rdata     (core_rdata),
    .regs_open      (regs_open),
    .counters_open  (counters_open),
    .fill_init      (fill_init),
    .rank_offset    (rank_offset),
    .rank_shift     (rank_shift),
    .capacity       (capacity),
    .occupancy      (occupancy),
    .underflow      (underflow),
    .snap_req       (snap_req),
    .snap_index     (snap_index),
    .snap_done      (snap_done),
    .snap_packets   (snap_packets),
    .snap_bytes     (snap_bytes),
    .snap_pending   (snap_pending),
    .slot_request   (slot_request)
  );

  // ---------------------------------------------------------------------------
  // S0 and S1 rank unit
  // ---------------------------------------------------------------------------

  logic                   s0_valid;
  logic                   s0_port;
  logic                   s1_valid;
  logic                   s1_port;
  logic [BIN_BITS-1:0]                        s1_bin;
  logic [PORTS_PER_PIPE-1:0][HIST_BANKS-1:0]  s1_bank_select;
  logic [BANK_BINS-1:0]                       s1_lane_select;
  logic [PORTS_PER_PIPE-1:0][HIST_BANKS-1:0]  s1_leave_bank;
  logic [BANK_BINS-1:0]                       s1_leave_lane;
  logic [TAG_BITS-1:0]                        s1_tag;

  kt_rank_unit u_rank_unit (
    .core_clk        (core_clk),
    .core_rst_n      (pipe_rst_n),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .rank_offset     (rank_offset),
    .rank_shift      (rank_shift),
    .s0_valid        (s0_valid),
    .s0_port         (s0_port),
    .s1_valid        (s1_valid),
    .s1_port         (s1_port),
    .s1_bin          (s1_bin),
    .s1_bank_select  (s1_bank_select),
    .s1_lane_select  (s1_lane_select),
    .s1_tag          (s1_tag)
  );

  // ---------------------------------------------------------------------------
  // Window rings
  // ---------------------------------------------------------------------------

  logic [PORTS_PER_PIPE-1:0]                     window_rd_en;
  logic [PORTS_PER_PIPE-1:0][WINDOW_ADDR-1:0]    window_rd_addr;
  logic [PORTS_PER_PIPE-1:0][WINDOW_BITS-1:0]    window_rd_data;
  logic [PORTS_PER_PIPE-1:0]                     window_wr_en;
  logic [PORTS_PER_PIPE-1:0][WINDOW_ADDR-1:0]    window_wr_addr;
  logic [PORTS_PER_PIPE-1:0][WINDOW_BITS-1:0]    window_wr_data;
  logic [PORTS_PER_PIPE-1:0][WINDOW_BITS-1:0]    window_wr_mask;

  logic [PORTS_PER_PIPE-1:0]                     bist_window_rd_en;
  logic [PORTS_PER_PIPE-1:0][WINDOW_ADDR-1:0]    bist_window_rd_addr;
  logic [PORTS_PER_PIPE-1:0]                     bist_window_wr_en;
  logic [PORTS_PER_PIPE-1:0][WINDOW_ADDR-1:0]    bist_window_wr_addr;
  logic [PORTS_PER_PIPE-1:0][WINDOW_BITS-1:0]    bist_window_wr_data;
  logic [PORTS_PER_PIPE-1:0][WINDOW_BITS-1:0]    bist_window_wr_mask;

  kt_window_ring u_window_ring (
    .core_clk       (core_clk),
    .core_rst_n     (pipe_rst_n),
    .fill_init      (fill_init),
    .s0_valid       (s0_valid),
    .s0_port        (s0_port),
    .s1_bin         (s1_bin),
    .s1_leave_bank  (s1_leave_bank),
    .s1_leave_lane  (s1_leave_lane),
    .busy           (window_busy),
    .rd_en          (window_rd_en),
    .rd_addr        (window_rd_addr),
    .rd_data        (window_rd_data),
    .wr_en          (window_wr_en),
    .wr_addr        (window_wr_addr),
    .wr_data        (window_wr_data),
    .wr_mask        (window_wr_mask)
  );

  for (genvar p = 0; p < PORTS_PER_PIPE; p++) begin : window
    kt_sram #(
      .WORDS         (WINDOW_WORDS),
      .BITS          (WINDOW_BITS)
    ) u_sram (
      .core_clk      (core_clk),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .bist_en       (bist_en),
      .rd_en         (window_rd_en[p]),
      .rd_addr       (window_rd_addr[p]),
      .wr_en         (window_wr_en[p]),
      .wr_addr       (window_wr_addr[p]),
      .wr_data       (window_wr_data[p]),
      .wr_mask       (window_wr_mask[p]),
      .bist_rd_en    (bist_window_rd_en[p]),
      .bist_rd_addr  (bist_window_rd_addr[p]),
      .bist_wr_en    (bist_window_wr_en[p]),
      .bist_wr_addr  (bist_window_wr_addr[p]),
      .bist_wr_data  (bist_window_wr_data[p]),
      .bist_wr_mask  (bist_window_wr_mask[p]),
      .rd_data       (window_rd_data[p])
    );
  end

  // ---------------------------------------------------------------------------
  // S2 histogram
  // ---------------------------------------------------------------------------

  logic                                     s2_valid;
  logic                                     s2_port;
  logic [HIST_BANKS-2:0]                    s2_bank_below;
  logic [BANK_BINS-2:0]                     s2_lane_below;
  logic [TAG_BITS-1:0]                      s2_tag;
  logic [HIST_BANKS-2:0][COUNT_BITS-1:0]    s2_totals;
  logic [BANK_BINS-2:0][COUNT_BITS-1:0]     s2_counts;

  kt_histogram u_histogram (
    .core_clk        (core_clk),
    .core_rst_n      (pipe_rst_n),
    .scan_en         (scan_en),
    .fill_init       (fill_init),
    .s1_valid        (s1_valid),
    .s1_port         (s1_port),
    .s1_bank_select  (s1_bank_select),
    .s1_lane_select  (s1_lane_select),
    .s1_leave_bank   (s1_leave_bank),
    .s1_leave_lane   (s1_leave_lane),
    .s1_tag          (s1_tag),
    .s2_valid        (s2_valid),
    .s2_port         (s2_port),
    .s2_bank_below   (s2_bank_below),
    .s2_lane_below   (s2_lane_below),
    .s2_tag          (s2_tag),
    .s2_totals       (s2_totals),
    .s2_counts       (s2_counts)
  );

  // ---------------------------------------------------------------------------
  // S3 and S4 prefix sum
  // ---------------------------------------------------------------------------

  logic                     s3_valid;
  logic                     s3_port;
  logic                     s4_valid;
  logic                     s4_port;
  logic [TAG_BITS-1:0]      s4_tag;
  logic [QUANT_BITS-1:0]    s4_quantile;

  kt_prefix_sum u_prefix_sum (
    .core_clk     (core_clk),
    .core_rst_n   (pipe_rst_n),
    .s2_valid     (s2_valid),
    .s2_port      (s2_port),
    .s2_bank_below  (s2_bank_below),
    .s2_lane_below  (s2_lane_below),
    .s2_tag       (s2_tag),
    .s2_totals    (s2_totals),
    .s2_counts    (s2_counts),
    .s3_valid     (s3_valid),
    .s3_port      (s3_port),
    .s4_valid     (s4_valid),
    .s4_port      (s4_port),
    .s4_tag       (s4_tag),
    .s4_quantile  (s4_quantile)
  );

  // ---------------------------------------------------------------------------
  // S4 to S7 decision and occupancy
  // ---------------------------------------------------------------------------

  logic                                       charge_valid;
  logic                                       charge_port;
  logic [NUM_QUEUES-1:0]                      charge_queue;
  logic [LENGTH_BITS-1:0]                     charge_length;
  logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0]  pending_charge;
  logic [LENGTH_BITS-1:0]                     pending_length;
  logic [PORTS_PER_PIPE-1:0][NUM_QUEUES-1:0]  pending_release;
  logic [BYTES_BITS-1:0]                      pending_bytes;

  kt_decision_unit u_decision_unit (
    .core_clk       (core_clk),
    .core_rst_n     (pipe_rst_n),
    .capacity         (capacity),
    .occupancy        (occupancy),
    .pending_charge   (pending_charge),
    .pending_length   (pending_length),
    .pending_release  (pending_release),
    .pending_bytes    (pending_bytes),
    .s2_port        (s2_port),
    .s3_valid       (s3_valid),
    .s3_port        (s3_port),
    .s4_valid       (s4_valid),
    .s4_port        (s4_port),
    .s4_tag         (s4_tag),
    .s4_quantile    (s4_quantile),
    .charge_valid   (charge_valid),
    .charge_port    (charge_port),
    .charge_queue   (charge_queue),
    .charge_length  (charge_length),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .busy           (decision_busy)
  );

  kt_occupancy u_occupancy (
    .core_clk       (core_clk),
    .core_rst_n     (pipe_rst_n),
    .occ_valid      (occ_valid),
    .occ_data       (occ_data),
    .occ_open       (occ_open),
    .charge_valid   (charge_valid),
    .charge_port    (charge_port),
    .charge_queue   (charge_queue),
    .charge_length    (charge_length),
    .occupancy        (occupancy),
    .pending_charge   (pending_charge),
    .pending_length   (pending_length),
    .pending_release  (pending_release),
    .pending_bytes    (pending_bytes),
    .underflow        (underflow)
  );

  assign pipe_busy = s0_valid | s1_valid | s2_valid | window_busy | decision_busy;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic                      packet_rd_en;
  logic [COUNT_ADDR-1:0]     packet_rd_addr;
  logic [COUNTER_BITS-1:0]   packet_rd_data;
  logic                      packet_wr_en;
  logic [COUNT_ADDR-1:0]     packet_wr_addr;
  logic [COUNTER_BITS-1:0]   packet_wr_data;
  logic [COUNTER_BITS-1:0]   packet_wr_mask;
  logic                      byte_rd_en;
  logic [COUNT_ADDR-1:0]     byte_rd_addr;
  logic [COUNTER_BITS-1:0]   byte_rd_data;
  logic                      byte_wr_en;
  logic [COUNT_ADDR-1:0]     byte_wr_addr;
  logic [COUNTER_BITS-1:0]   byte_wr_data;
  logic [COUNTER_BITS-1:0]   byte_wr_mask;

  kt_counter_unit u_counter_unit (
    .core_clk      (core_clk),
    .core_rst_n    (pipe_rst_n),
    .upd_valid     (dec_valid),
    .upd_index     ({dec_data[DEC_DROP_BIT], dec_data[DEC_PORT_BIT], dec_data[DEC_QUEUE_LSB +: 3]}),
    .upd_length    (dec_data[DEC_LENGTH_LSB +: LENGTH_BITS]),
    .clear_start   (clear_start),
    .clear_busy    (clear_busy),
    .snap_req      (snap_req),
    .snap_index    (snap_index),
    .snap_done     (snap_done),
    .snap_packets  (snap_packets),
    .snap_bytes    (snap_bytes),
    .idle          (counter_idle),
    .pkt_rd_en     (packet_rd_en),
    .pkt_rd_addr   (packet_rd_addr),
    .pkt_rd_data   (packet_rd_data),
    .pkt_wr_en     (packet_wr_en),
    .pkt_wr_addr   (packet_wr_addr),
    .pkt_wr_data   (packet_wr_data),
    .pkt_wr_mask   (packet_wr_mask),
    .byte_rd_en    (byte_rd_en),
    .byte_rd_addr  (byte_rd_addr),
    .byte_rd_data  (byte_rd_data),
    .byte_wr_en    (byte_wr_en),
    .byte_wr_addr  (byte_wr_addr),
    .byte_wr_data  (byte_wr_data),
    .byte_wr_mask  (byte_wr_mask)
  );

  logic                      bist_packet_rd_en;
  logic [COUNT_ADDR-1:0]     bist_packet_rd_addr;
  logic                      bist_packet_wr_en;
  logic [COUNT_ADDR-1:0]     bist_packet_wr_addr;
  logic [COUNTER_BITS-1:0]   bist_packet_wr_data;
  logic [COUNTER_BITS-1:0]   bist_packet_wr_mask;
  logic                      bist_byte_rd_en;
  logic [COUNT_ADDR-1:0]     bist_byte_rd_addr;
  logic                      bist_byte_wr_en;
  logic [COUNT_ADDR-1:0]     bist_byte_wr_addr;
  logic [COUNTER_BITS-1:0]   bist_byte_wr_data;
  logic [COUNTER_BITS-1:0]   bist_byte_wr_mask;

  kt_sram #(
    .WORDS         (COUNT_WORDS),
    .BITS          (COUNTER_BITS)
  ) u_packet_sram (
    .core_clk      (core_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .rd_en         (packet_rd_en),
    .rd_addr       (packet_rd_addr),
    .wr_en         (packet_wr_en),
    .wr_addr       (packet_wr_addr),
    .wr_data       (packet_wr_data),
    .wr_mask       (packet_wr_mask),
    .bist_rd_en    (bist_packet_rd_en),
    .bist_rd_addr  (bist_packet_rd_addr),
    .bist_wr_en    (bist_packet_wr_en),
    .bist_wr_addr  (bist_packet_wr_addr),
    .bist_wr_data  (bist_packet_wr_data),
    .bist_wr_mask  (bist_packet_wr_mask),
    .rd_data       (packet_rd_data)
  );

  kt_sram #(
    .WORDS         (COUNT_WORDS),
    .BITS          (COUNTER_BITS)
  ) u_byte_sram (
    .core_clk      (core_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .bist_en       (bist_en),
    .rd_en         (byte_rd_en),
    .rd_addr       (byte_rd_addr),
    .wr_en         (byte_wr_en),
    .wr_addr       (byte_wr_addr),
    .wr_data       (byte_wr_data),
    .wr_mask       (byte_wr_mask),
    .bist_rd_en    (bist_byte_rd_en),
    .bist_rd_addr  (bist_byte_rd_addr),
    .bist_wr_en    (bist_byte_wr_en),
    .bist_wr_addr  (bist_byte_wr_addr),
    .bist_wr_data  (bist_byte_wr_data),
    .bist_wr_mask  (bist_byte_wr_mask),
    .rd_data       (byte_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  kt_mbist u_mbist (
    .core_clk    (core_clk),
    .core_rst_n  (pipe_rst_n),
    .start       (bist_start),
    .clear       (bist_clear),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_en     (bist_en),
    .m0_rd_en    (bist_window_rd_en[0]),
    .m0_rd_addr  (bist_window_rd_addr[0]),
    .m0_wr_en    (bist_window_wr_en[0]),
    .m0_wr_addr  (bist_window_wr_addr[0]),
    .m0_wr_data  (bist_window_wr_data[0]),
    .m0_wr_mask  (bist_window_wr_mask[0]),
    .m0_rd_data  (window_rd_data[0]),
    .m1_rd_en    (bist_window_rd_en[1]),
    .m1_rd_addr  (bist_window_rd_addr[1]),
    .m1_wr_en    (bist_window_wr_en[1]),
    .m1_wr_addr  (bist_window_wr_addr[1]),
    .m1_wr_data  (bist_window_wr_data[1]),
    .m1_wr_mask  (bist_window_wr_mask[1]),
    .m1_rd_data  (window_rd_data[1]),
    .m2_rd_en    (bist_packet_rd_en),
    .m2_rd_addr  (bist_packet_rd_addr),
    .m2_wr_en    (bist_packet_wr_en),
    .m2_wr_addr  (bist_packet_wr_addr),
    .m2_wr_data  (bist_packet_wr_data),
    .m2_wr_mask  (bist_packet_wr_mask),
    .m2_rd_data  (packet_rd_data),
    .m3_rd_en    (bist_byte_rd_en),
    .m3_rd_addr  (bist_byte_rd_addr),
    .m3_wr_en    (bist_byte_wr_en),
    .m3_wr_addr  (bist_byte_wr_addr),
    .m3_wr_data  (bist_byte_wr_data),
    .m3_wr_mask  (bist_byte_wr_mask),
    .m3_rd_data  (byte_rd_data)
  );

endmodule
