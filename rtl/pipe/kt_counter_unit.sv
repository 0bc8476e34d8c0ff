// -----------------------------------------------------------------------------
// kt_counter_unit.sv  Packet and byte counters in register files
// -----------------------------------------------------------------------------

module kt_counter_unit
  import kurtatsch_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    upd_valid,
  input  logic [4:0]              upd_index,
  input  logic [LENGTH_BITS-1:0]  upd_length,

  input  logic                    clear_start,
  output logic                    clear_busy,

  input  logic                    snap_req,
  input  logic [4:0]              snap_index,
  output logic                    snap_done,
  output logic [COUNTER_BITS-1:0] snap_packets,
  output logic [COUNTER_BITS-1:0] snap_bytes,

  output logic                    idle,

  output logic                    pkt_rd_en,
  output logic [4:0]              pkt_rd_addr,
  input  logic [COUNTER_BITS-1:0] pkt_rd_data,
  output logic                    pkt_wr_en,
  output logic [4:0]              pkt_wr_addr,
  output logic [COUNTER_BITS-1:0] pkt_wr_data,
  output logic [COUNTER_BITS-1:0] pkt_wr_mask,

  output logic                    byte_rd_en,
  output logic [4:0]              byte_rd_addr,
  input  logic [COUNTER_BITS-1:0] byte_rd_data,
  output logic                    byte_wr_en,
  output logic [4:0]              byte_wr_addr,
  output logic [COUNTER_BITS-1:0] byte_wr_data,
  output logic [COUNTER_BITS-1:0] byte_wr_mask
);

  localparam logic [COUNTER_BITS-1:0] FULL_MASK = '1;
  localparam logic [4:0]              LAST_WORD = 5'd31;

  logic                    snap_pending;
  logic [4:0]              snap_pending_index;
  logic                    snap_waiting;
  logic [4:0]              snap_waiting_index;
  logic                    clear_active;
  logic                    clear_data;
  logic [4:0]              clear_index;

  logic                    stage0_valid;
  logic                    stage0_snap;
  logic [4:0]              stage0_index;
  logic [LENGTH_BITS-1:0]  stage0_length;

  logic                    stage1_valid;
  logic                    stage1_snap;
  logic [4:0]              stage1_index;
  logic [LENGTH_BITS-1:0]  stage1_length;

  logic                    stage2_valid;
  logic                    stage2_snap;
  logic [4:0]              stage2_index;
  logic [LENGTH_BITS-1:0]  stage2_length;
  logic [COUNTER_BITS-1:0] stage2_packets;
  logic [COUNTER_BITS-1:0] stage2_bytes;
  logic                    add_from_stage3;

  logic                    stage3_valid;
  logic                    stage3_snap;
  logic [4:0]              stage3_index;
  logic [COUNTER_BITS-1:0] stage3_packets;
  logic [COUNTER_BITS-1:0] stage3_bytes;

  logic                    last_valid;
  logic [4:0]              last_index;
  logic [COUNTER_BITS-1:0] last_packets;
  logic [COUNTER_BITS-1:0] last_bytes;

  logic                    stage0_load_update;
  logic                    stage0_load_snap;
  logic                    stage2_write;
  logic                    stage3_write;
  logic                    read_enable;
  logic                    read_from_stage3;
  logic                    read_from_last;
  logic [COUNTER_BITS-1:0] read_packets;
  logic [COUNTER_BITS-1:0] read_bytes;
  logic [COUNTER_BITS-1:0] base_packets;
  logic [COUNTER_BITS-1:0] base_bytes;
  logic [COUNTER_BITS-1:0] packet_increment;
  logic [COUNTER_BITS-1:0] byte_increment;
  logic [COUNTER_BITS-1:0] next_packets;
  logic [COUNTER_BITS-1:0] next_bytes;

  // ---------------------------------------------------------------------------
  // Counter clear
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_active <= 1'b0;
      clear_data   <= 1'b0;
      clear_index  <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_data   <= 1'b1;
      clear_index  <= '0;
    end else if (clear_active) begin
      clear_active <= (clear_index != LAST_WORD);
      clear_data   <= (clear_index != LAST_WORD);
      clear_index  <= clear_index + 5'd1;
    end
  end

  assign clear_busy = clear_active | clear_start;

  // ---------------------------------------------------------------------------
  // Stage 0: update or snapshot, macro read
  // ---------------------------------------------------------------------------

  assign snap_waiting       = snap_pending | snap_req;
  assign snap_waiting_index = snap_req ? snap_index : snap_pending_index;
  assign stage0_load_update = upd_valid & ~clear_busy;
  assign stage0_load_snap   = snap_waiting & ~upd_valid & ~clear_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snap_pending       <= 1'b0;
      snap_pending_index <= '0;
    end else begin
      snap_pending       <= snap_waiting & ~stage0_load_snap;
      snap_pending_index <= snap_waiting_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= stage0_load_update | stage0_load_snap;
    end
  end

  always_ff @(posedge core_clk) begin
    stage0_snap   <= ~stage0_load_update;
    stage0_index  <= stage0_load_update ? upd_index : snap_waiting_index;
    stage0_length <= upd_length;
  end

  // The word written at this edge is not read; its value is forwarded instead
  assign stage3_write = stage3_valid & ~stage3_snap;
  assign read_enable  = stage0_valid & ~(stage3_write & (stage3_index == stage0_index));

  assign pkt_rd_en    = read_enable;
  assign pkt_rd_addr  = stage0_index;
  assign byte_rd_en   = read_enable;
  assign byte_rd_addr = stage0_index;

  // ---------------------------------------------------------------------------
  // Stage 1: macro read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_snap   <= stage0_snap;
    stage1_index  <= stage0_index;
    stage1_length <= stage0_length;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: forwarding and add
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // Three writes can be missing from the read data. The two older ones, now
  // in stage 3 and in the last write, are merged as the read data is
  // registered. The youngest, now in stage 2, is taken from stage 3 at the
  // add, which keeps one multiplexer level in front of the adders.
  assign read_from_stage3 = stage3_write & (stage3_index == stage1_index);
  assign read_from_last   = last_valid & (last_index == stage1_index);
  assign stage2_write     = stage2_valid & ~stage2_snap;

  always_comb begin
    if (read_from_stage3) begin
      read_packets = stage3_packets;
      read_bytes   = stage3_bytes;
    end else if (read_from_last) begin
      read_packets = last_packets;
      read_bytes   = last_bytes;
    end else begin
      read_packets = pkt_rd_data;
      read_bytes   = byte_rd_data;
    end
  end

  always_ff @(posedge core_clk) begin
    stage2_snap     <= stage1_snap;
    stage2_index    <= stage1_index;
    stage2_length   <= stage1_length;
    stage2_packets  <= read_packets;
    stage2_bytes    <= read_bytes;
    add_from_stage3 <= stage2_write & (stage2_index == stage1_index);
  end

  assign base_packets = add_from_stage3 ? stage3_packets : stage2_packets;
  assign base_bytes   = add_from_stage3 ? stage3_bytes : stage2_bytes;

  assign packet_increment = stage2_snap ? '0 : COUNTER_BITS'(1);
  assign byte_increment   = stage2_snap ? '0 : COUNTER_BITS'(stage2_length);
  assign next_packets     = base_packets + packet_increment;
  assign next_bytes       = base_bytes + byte_increment;

  // ---------------------------------------------------------------------------
  // Stage 3: write back
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage3_valid <= 1'b0;
      last_valid   <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      last_valid   <= stage3_write;
    end
  end

  always_ff @(posedge core_clk) begin
    stage3_snap    <= stage2_snap;
    stage3_index   <= stage2_index;
    stage3_packets <= next_packets;
    stage3_bytes   <= next_bytes;
    last_index     <= stage3_index;
    last_packets   <= stage3_packets;
    last_bytes     <= stage3_bytes;
  end

  // The clear owns the write port. A copy of clear_active zeroes the data, so
  // that the write enable path into the clock gates keeps a small load.
  assign pkt_wr_en    = stage3_write | clear_active;
  assign pkt_wr_addr  = clear_active ? clear_index : stage3_index;
  assign pkt_wr_data  = clear_data ? '0 : stage3_packets;
  assign pkt_wr_mask  = FULL_MASK;
  assign byte_wr_en   = stage3_write | clear_active;
  assign byte_wr_addr = clear_active ? clear_index : stage3_index;
  assign byte_wr_data = clear_data ? '0 : stage3_bytes;
  assign byte_wr_mask = FULL_MASK;

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snap_done    <= 1'b0;
      snap_packets <= '0;
      snap_bytes   <= '0;
    end else begin
      snap_done <= stage3_valid & stage3_snap;
      if (stage3_valid && stage3_snap) begin
        snap_packets <= stage3_packets;
        snap_bytes   <= stage3_bytes;
      end
    end
  end

  assign idle = ~(upd_valid | snap_waiting | clear_busy | stage0_valid | stage1_valid | stage2_valid | stage3_valid);

endmodule
