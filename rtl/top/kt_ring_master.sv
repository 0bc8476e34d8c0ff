// -----------------------------------------------------------------------------
// kt_ring_master.sv  Configuration ring master and top registers
// -----------------------------------------------------------------------------

module kt_ring_master
  import kurtatsch_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 rst_n,

  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  output logic                 pipe_out_valid,
  output logic [RING_BITS-1:0] pipe_out_data,
  input  logic                 pipe_in_valid,
  input  logic [RING_BITS-1:0] pipe_in_data
);

  localparam int TARGET_BITS = RING_ADDR_BITS - PIPE_ADDR_BITS;

  // ---------------------------------------------------------------------------
  // Outer ring input
  // ---------------------------------------------------------------------------

  logic                 in_valid;
  logic [RING_BITS-1:0] in_data;
  logic                 in_for_block;
  logic                 pin_for_block;
  logic                 in_open;
  logic                 in_parity;
  logic                 in_pass;
  logic                 in_take;
  logic                 beat;
  logic                 header_beat;
  logic                 data_beat;
  logic                 for_block;
  logic                 pass_beat;
  logic                 accept;
  logic                 drop;
  logic                 access;
  logic                 busy;

  // The block id compare is made on the pins, so that the passing decision
  // starts from a register
  assign pin_for_block = ring_in_data[RING_ID_LSB +: 8] == BLOCK_ID && !ring_in_data[RING_RESPONSE_BIT];

  always_ff @(posedge ring_clk) begin
    in_valid     <= ring_in_valid;
    in_data      <= ring_in_data;
    in_for_block <= pin_for_block;
  end

  // A beat sampled in the last cycle of reset is discarded
  assign beat        = in_valid && in_open;
  assign header_beat = beat && !in_parity;
  assign data_beat   = beat && in_parity;
  assign for_block   = in_for_block;
  assign pass_beat   = header_beat ? !for_block : data_beat && in_pass;
  assign accept      = header_beat && for_block && !busy;
  assign drop        = header_beat && for_block && busy;

  // The data beat of an accepted request is known from the pins one cycle
  // ahead and registered, because it selects every bit of the held word
  logic next_parity;
  logic next_take;

  assign next_parity = in_parity ^ beat;
  assign next_take   = header_beat ? accept : in_take;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_open   <= 1'b0;
      in_parity <= 1'b0;
      in_pass   <= 1'b0;
      in_take   <= 1'b0;
      access    <= 1'b0;
    end else begin
      in_open   <= 1'b1;
      in_parity <= next_parity;
      in_take   <= next_take;
      access    <= ring_in_valid && next_parity && next_take;
      if (header_beat) begin
        in_pass <= !for_block;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request and top registers
  // ---------------------------------------------------------------------------

  logic [TARGET_BITS-1:0]    in_target;
  logic                      request_write;
  logic [RING_ADDR_BITS-1:0] request_addr;
  logic [TARGET_BITS-1:0]    request_hops;
  logic                      request_pipe;
  logic                      request_info;
  logic                      request_status;
  logic                      request_scratch;
  logic                      pipe_access;
  logic                      dropped;
  logic [RING_BITS-1:0]      scratch;
  logic [RING_BITS-1:0]      top_read;
  logic [RING_BITS-1:0]      local_data;
  logic [RING_BITS-1:0]      held_data;

  assign in_target = in_data[PIPE_ADDR_BITS +: TARGET_BITS];

  // The address is decoded with the header, so the data beat only selects
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      request_write   <= in_data[RING_WRITE_BIT];
      request_addr    <= in_data[RING_ADDR_BITS-1:0];
      request_hops    <= in_target - TARGET_BITS'(1);
      request_pipe    <= in_target != '0 && in_target <= TARGET_BITS'(NUM_PIPES);
      request_info    <= in_data[RING_ADDR_BITS-1:0] == REG_BLOCK_INFO;
      request_status  <= in_data[RING_ADDR_BITS-1:0] == REG_RING_STATUS;
      request_scratch <= in_data[RING_ADDR_BITS-1:0] == REG_SCRATCH;
    end
  end

  assign pipe_access = access && request_pipe;

  always_comb begin
    top_read = '0;
    if (request_info) begin
      top_read = {8'h00, BLOCK_VERSION, 8'(NUM_PIPES), BLOCK_ID};
    end else if (request_status) begin
      top_read = {31'b0, dropped};
    end else if (request_scratch) begin
      top_read = scratch;
    end
  end

  // Unmapped reads return 0, and every write echoes its data
  assign local_data = request_write ? in_data : top_read;

  // A drop in the cycle of a RING_STATUS clear is kept
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
      scratch <= '0;
    end else begin
      if (drop) begin
        dropped <= 1'b1;
      end else if (access && request_write && request_status && in_data[0]) begin
        dropped <= 1'b0;
      end
      if (access && request_write && request_scratch) begin
        scratch <= in_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Internal ring through the partitions
  // ---------------------------------------------------------------------------

  logic                 pipe_data_pending;
  logic                 pipe_waiting;
  logic                 return_valid;
  logic [RING_BITS-1:0] return_data;
  logic                 return_parity;
  logic                 return_response;
  logic                 pipe_done;

  assign pipe_done = return_valid && return_parity && return_response;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      pipe_out_valid    <= 1'b0;
      pipe_data_pending <= 1'b0;
      pipe_waiting      <= 1'b0;
      return_valid      <= 1'b0;
      return_parity     <= 1'b0;
      return_response   <= 1'b0;
    end else begin
      pipe_out_valid    <= pipe_access || pipe_data_pending;
      pipe_data_pending <= pipe_access;
      return_valid      <= pipe_in_valid;
      if (pipe_access) begin
        pipe_waiting <= 1'b1;
      end else if (pipe_done) begin
        pipe_waiting <= 1'b0;
      end
      if (return_valid) begin
        return_parity   <= !return_parity;
        return_response <= !return_parity && pipe_waiting && return_data[RING_RESPONSE_BIT];
      end
    end
  end

  // The hop count replaces the target field and is the pipe number
  always_ff @(posedge ring_clk) begin
    return_data <= pipe_in_data;
    if (pipe_access) begin
      pipe_out_data <= {BLOCK_ID, 1'b0, request_write, 6'b0, request_hops,
                        request_addr[PIPE_ADDR_BITS-1:0]};
    end else begin
      pipe_out_data <= held_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Response and outer ring output
  // ---------------------------------------------------------------------------

  logic                 response_ready;
  logic                 response_data_slot;
  logic [RING_BITS-1:0] response_header;

  assign response_header = {BLOCK_ID, 1'b1, request_write, 6'b0, request_addr};

  // The held word is the write data on its way out, then the response data
  always_ff @(posedge ring_clk) begin
    if (access) begin
      held_data <= pipe_access ? in_data : local_data;
    end else if (pipe_done) begin
      held_data <= return_data;
    end
  end

  // A response starts only when the beat now at the ring_in pins will not
  // pass either, so that its two beats never meet a passing beat and every
  // passing beat keeps its two-cycle latency. A header at the pins counts as
  // passing without its block id compare, which is too late here. Only a
  // request that breaks the one-request rule is taken for one, and it delays
  // the response by one cycle.
  logic next_in_pass;
  logic next_pass;

  assign next_in_pass  = header_beat ? !for_block : in_pass;
  assign next_pass     = ring_in_valid && (!next_parity || next_in_pass);

  logic                 send_data;
  logic                 send_pass;
  logic                 send_header;
  logic [RING_BITS-1:0] slot_data;
  logic [RING_BITS-1:0] out_data;

  assign send_data   = response_data_slot;
  assign send_pass   = !send_data && pass_beat;
  assign send_header = !send_data && !pass_beat && !next_pass && response_ready;

  // Only the passing decision waits for the header compare, so it selects
  // last, between the input beat and a word chosen by registers alone
  always_comb begin
    slot_data = in_data;
    if (send_data) begin
      slot_data = held_data;
    end else if (response_ready) begin
      slot_data = response_header;
    end
  end

  assign out_data = send_pass ? in_data : slot_data;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      busy               <= 1'b0;
      response_ready     <= 1'b0;
      response_data_slot <= 1'b0;
      ring_out_valid     <= 1'b0;
    end else begin
      busy               <= accept || (busy && !send_data);
      response_ready     <= (access && !pipe_access) || pipe_done || (response_ready && !send_header);
      response_data_slot <= send_header;
      ring_out_valid     <= send_data || send_pass || send_header;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= out_data;
  end

endmodule
