// -----------------------------------------------------------------------------
// kt_reg_bridge.sv  Ring to core register access handshake
// -----------------------------------------------------------------------------

module kt_reg_bridge
  import kurtatsch_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic                      ring_valid,
  input  logic                      ring_write,
  input  logic [PIPE_ADDR_BITS-1:0] ring_addr,
  input  logic [RING_BITS-1:0]      ring_wdata,
  output logic                      ring_done,
  output logic [RING_BITS-1:0]      ring_rdata,

  output logic                      core_valid,
  output logic                      core_write,
  output logic [PIPE_ADDR_BITS-1:0] core_addr,
  output logic [RING_BITS-1:0]      core_wdata,
  input  logic                      core_done,
  input  logic [RING_BITS-1:0]      core_rdata
);

  logic                      request_pending;
  logic                      request;
  logic                      request_write;
  logic [PIPE_ADDR_BITS-1:0] request_addr;
  logic [RING_BITS-1:0]      request_wdata;
  logic                      ack_ring;

  logic                      request_core;
  logic                      core_active;
  logic                      ack;
  logic [RING_BITS-1:0]      response_rdata;

  // ---------------------------------------------------------------------------
  // Ring side
  // ---------------------------------------------------------------------------

  // Fields load only while req is low, so that they are stable while the core
  // side uses them.
  always_ff @(posedge ring_clk) begin
    if (ring_valid && !request && !request_pending) begin
      request_write <= ring_write;
      request_addr  <= ring_addr;
      request_wdata <= ring_wdata;
    end
  end

  // A new req waits until the ack of the last one has fallen
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_pending <= 1'b0;
      request         <= 1'b0;
      ring_done       <= 1'b0;
    end else begin
      ring_done <= request & ack_ring;
      if (request && ack_ring) begin
        request <= 1'b0;
      end else if ((ring_valid || request_pending) && !request && !ack_ring) begin
        request <= 1'b1;
      end
      if (ring_valid && !request && ack_ring) begin
        request_pending <= 1'b1;
      end else if (!ack_ring) begin
        request_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request && ack_ring) begin
      ring_rdata <= response_rdata;
    end
  end

  kt_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_ring)
  );

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  kt_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  // An access whose req falls before it is done was cut by a ring reset and
  // is abandoned.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_active <= 1'b0;
      ack         <= 1'b0;
    end else begin
      if (core_active && (core_done || !request_core)) begin
        core_active <= 1'b0;
      end else if (request_core && !ack && !core_active) begin
        core_active <= 1'b1;
      end
      if (core_active && core_done) begin
        ack <= 1'b1;
      end else if (!request_core) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_active && core_done) begin
      response_rdata <= core_rdata;
    end
  end

  assign core_valid = core_active;
  assign core_write = request_write;
  assign core_addr  = request_addr;
  assign core_wdata = request_wdata;

endmodule
