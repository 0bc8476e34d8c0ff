// -----------------------------------------------------------------------------
// kt_lane_fifo.sv  Ingress lane skid FIFO and credit sender
// -----------------------------------------------------------------------------

module kt_lane_fifo
  import kurtatsch_pkg::*;
#(
  parameter int                             CREDIT_BITS = 3,
  parameter logic [NUM_PIPES*CREDIT_BITS-1:0] CREDITS     = '0
) (
  input  logic                 core_clk,
  input  logic                 rst_n,

  input  logic                 desc_valid,
  input  logic [DESC_BITS-1:0] desc_data,
  output logic                 desc_ready,

  input  logic [NUM_PIPES-1:0] credit_return,

  output logic                 bus_valid,
  output logic [DESC_BITS-1:0] bus_data
);

  // ---------------------------------------------------------------------------
  // Skid entries
  // ---------------------------------------------------------------------------

  logic [DESC_BITS-1:0] entry [2];
  logic                 sampled_valid;
  logic                 sampled_open;
  logic                 write_ptr;
  logic                 read_ptr;
  logic [1:0]           settled_count;
  logic                 push;
  logic [1:0]           stored;
  logic                 next_write_ptr;
  logic                 send;

  // The pins load the entries through their load enables alone. Whether the
  // last edge took a descriptor is known only after it, so it is folded into
  // the count here.
  assign push           = sampled_valid & sampled_open;
  assign stored         = settled_count + 2'(push);
  assign next_write_ptr = write_ptr ^ push;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic [DESC_BITS-1:0] word;

    always_ff @(posedge core_clk) begin
      if (desc_ready && (next_write_ptr == 1'(k)))
        word <= desc_data;
    end

    assign entry[k] = word;
  end

  always_ff @(posedge core_clk) begin
    sampled_valid <= desc_valid;
  end

  // Ready for the next edge assumes that this edge takes a descriptor
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sampled_open  <= 1'b0;
      write_ptr     <= 1'b0;
      read_ptr      <= 1'b0;
      settled_count <= '0;
      desc_ready    <= 1'b0;
    end else begin
      sampled_open  <= desc_ready;
      write_ptr     <= next_write_ptr;
      read_ptr      <= read_ptr ^ send;
      settled_count <= stored - 2'(send);
      desc_ready    <= (stored - 2'(send) + 2'(desc_ready)) < 2'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits and send register
  // ---------------------------------------------------------------------------

  localparam int PIPE_BITS = $clog2(NUM_PIPES);

  logic [DESC_BITS-1:0]   head;
  logic [PIPE_BITS-1:0]   head_pipe;
  logic [CREDIT_BITS-1:0] credit [NUM_PIPES];
  logic [NUM_PIPES-1:0]   credit_available;

  assign head      = entry[read_ptr];
  assign head_pipe = head[DESC_PIPE_LSB +: PIPE_BITS];

  for (genvar p = 0; p < NUM_PIPES; p++) begin : g_credit
    assign credit_available[p] = credit[p] != '0;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credit[p] <= CREDITS[p*CREDIT_BITS +: CREDIT_BITS];
      end else begin
        credit[p] <= credit[p] - CREDIT_BITS'(send && head_pipe == PIPE_BITS'(p))
                               + CREDIT_BITS'(credit_return[p]);
      end
    end
  end

  assign send = (stored != '0) && credit_available[head_pipe];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    bus_data <= head;
  end

endmodule
