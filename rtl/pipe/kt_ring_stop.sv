// -----------------------------------------------------------------------------
// kt_ring_stop.sv  Configuration ring stop of one partition
// -----------------------------------------------------------------------------

module kt_ring_stop
  import kurtatsch_pkg::*;
(
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,

  input  logic                      ring_in_valid,
  input  logic [RING_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_BITS-1:0]      ring_out_data,

  output logic                      acc_valid,
  output logic                      acc_write,
  output logic [PIPE_ADDR_BITS-1:0] acc_addr,
  output logic [RING_BITS-1:0]      acc_wdata,
  input  logic                      acc_done,
  input  logic [RING_BITS-1:0]      acc_rdata
);

  localparam int HOP_MSB = RING_TARGET_LSB + 3;

  logic                 in_valid;
  logic [RING_BITS-1:0] in_data;
  logic                 in_header;
  logic                 header_expected;

  logic                 in_request;
  logic                 in_here;
  logic                 consume_header;
  logic                 consume_data;
  logic                 message_consumed;
  logic                 message_dropped;
  logic [RING_BITS-1:0] request_header;

  logic                 forward_valid;
  logic [RING_BITS-1:0] forward_data;
  logic                 hold_valid;
  logic [RING_BITS-1:0] hold_data;

  logic                 waiting_done;
  logic                 response_ready;
  logic                 send_second;
  logic                 busy;
  logic                 start_response;
  logic [RING_BITS-1:0] response_header;
  logic [RING_BITS-1:0] response_data;

  // ---------------------------------------------------------------------------
  // Input register and beat parity
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid        <= 1'b0;
      in_header       <= 1'b1;
      header_expected <= 1'b1;
    end else begin
      in_valid <= ring_in_valid;
      if (ring_in_valid) begin
        in_header       <= header_expected;
        header_expected <= ~header_expected;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Consume or forward
  // ---------------------------------------------------------------------------

  assign in_request     = ~in_data[RING_RESPONSE_BIT];
  assign in_here        = in_request & (in_data[HOP_MSB:RING_TARGET_LSB] == 4'd0);
  assign consume_header = in_valid & in_header & in_here;
  assign consume_data   = in_valid & ~in_header & message_consumed;
  assign busy           = waiting_done | response_ready | send_second | (message_consumed & ~message_dropped);

  always_comb begin
    forward_valid = in_valid & ~consume_header & ~consume_data;
    forward_data  = in_data;
    if (in_header && in_request) begin
      forward_data[HOP_MSB:RING_TARGET_LSB] = in_data[HOP_MSB:RING_TARGET_LSB] - 4'd1;
    end
  end

  // A request that arrives while this stop is busy is dropped without a response
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      message_consumed <= 1'b0;
      message_dropped  <= 1'b0;
    end else if (in_valid && in_header) begin
      message_consumed <= in_here;
      message_dropped  <= in_here & busy;
    end else if (in_valid) begin
      message_consumed <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (consume_header && !busy) begin
      request_header <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= consume_data & ~message_dropped;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (consume_data && !message_dropped) begin
      acc_write <= request_header[RING_WRITE_BIT];
      acc_addr  <= request_header[PIPE_ADDR_BITS-1:0];
      acc_wdata <= in_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  assign start_response = response_ready & ~hold_valid & ~forward_valid & ~send_second;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      waiting_done   <= 1'b0;
      response_ready <= 1'b0;
      send_second    <= 1'b0;
    end else begin
      if (consume_data && !message_dropped) begin
        waiting_done <= 1'b1;
      end else if (acc_done) begin
        waiting_done <= 1'b0;
      end
      if (waiting_done && acc_done) begin
        response_ready <= 1'b1;
      end else if (start_response) begin
        response_ready <= 1'b0;
      end
      send_second <= start_response;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (waiting_done && acc_done) begin
      response_data <= acc_write ? acc_wdata : acc_rdata;
    end
  end

  always_comb begin
    response_header                                  = request_header;
    response_header[RING_RESPONSE_BIT]               = 1'b1;
    response_header[RING_WRITE_BIT-1:RING_ADDR_BITS] = '0;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  // The second response beat keeps its slot; a beat forwarded meanwhile waits
  // one cycle in the hold register, and the stream stays one cycle later
  // until the ring has a gap.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      hold_valid     <= 1'b0;
    end else begin
      ring_out_valid <= send_second | hold_valid | forward_valid | start_response;
      hold_valid     <= (send_second | hold_valid) & forward_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    hold_data <= forward_data;
    if (send_second) begin
      ring_out_data <= response_data;
    end else if (hold_valid) begin
      ring_out_data <= hold_data;
    end else if (forward_valid) begin
      ring_out_data <= forward_data;
    end else begin
      ring_out_data <= response_header;
    end
  end

endmodule
