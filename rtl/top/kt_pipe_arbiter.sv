// -----------------------------------------------------------------------------
// kt_pipe_arbiter.sv  Round-robin lane arbiter of one pipe
// -----------------------------------------------------------------------------

module kt_pipe_arbiter
  import kurtatsch_pkg::*;
#(
  parameter int WIDTH = 61
) (
  input  logic                 core_clk,
  input  logic                 rst_n,

  input  logic [NUM_LANES-1:0] request,
  input  logic [WIDTH-1:0]     request_data [NUM_LANES],
  output logic [NUM_LANES-1:0] pop,

  output logic                 desc_valid,
  output logic [WIDTH-1:0]     desc_data,
  input  logic                 desc_ready
);

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------

  // Lanes above the last grant come first, then the rest from lane 0
  logic [NUM_LANES-1:0] priority_mask;
  logic [NUM_LANES-1:0] masked;
  logic [NUM_LANES-1:0] candidates;
  logic [NUM_LANES-1:0] grant;
  logic                 load;
  logic                 take;
  logic [WIDTH-1:0]     selected;

  assign masked     = request & priority_mask;
  assign candidates = (masked != '0) ? masked : request;
  assign grant      = candidates & (~candidates + NUM_LANES'(1));
  assign load       = !desc_valid || desc_ready;
  assign take       = load && (request != '0);
  assign pop        = take ? grant : '0;

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      selected = selected | (request_data[lane] & {WIDTH{grant[lane]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
      desc_valid    <= 1'b0;
    end else begin
      if (take) begin
        priority_mask <= ~(grant | (grant - NUM_LANES'(1)));
      end
      if (load) begin
        desc_valid <= request != '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      desc_data <= selected;
    end
  end

endmodule
