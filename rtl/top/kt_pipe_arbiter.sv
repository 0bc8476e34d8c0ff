// -----------------------------------------------------------------------------
// kt_pipe_arbiter.sv  Round-robin lane arbiter of one pipe
// -----------------------------------------------------------------------------

module kt_pipe_arbiter
  import kurtatsch_pkg::*;
#(
  parameter int WIDTH  = 61,
  parameter int SLICES = 4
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

  localparam int SLICE_BITS = (WIDTH + SLICES - 1) / SLICES;

  // Each slice of the output register keeps its own copy of the grant state,
  // so that a grant bit selects SLICE_BITS bits and not the whole descriptor.
  // The copies always hold the same values.
  logic [NUM_LANES-1:0] slice_grant [SLICES];
  logic                 slice_take  [SLICES];
  logic                 slice_valid [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW  = slice * SLICE_BITS;
    localparam int BITS = (LOW + SLICE_BITS <= WIDTH) ? SLICE_BITS : WIDTH - LOW;

    // -------------------------------------------------------------------------
    // Grant
    // -------------------------------------------------------------------------

    // Lanes above the last grant come first, then the rest from lane 0
    logic [NUM_LANES-1:0] priority_mask;
    logic [NUM_LANES-1:0] masked;
    logic [NUM_LANES-1:0] candidates;
    logic [NUM_LANES-1:0] grant;
    logic                 valid;
    logic                 load;
    logic                 take;
    logic [BITS-1:0]      selected;
    logic [BITS-1:0]      data;

    assign masked     = request & priority_mask;
    assign candidates = (masked != '0) ? masked : request;

    // Lowest candidate, formed bit by bit rather than by a carry chain
    always_comb begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        grant[lane] = candidates[lane] && (candidates & ((NUM_LANES'(1) << lane) - NUM_LANES'(1))) == '0;
      end
    end
    assign load       = !valid || desc_ready;
    assign take       = load && (request != '0);

    always_comb begin
      selected = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        selected = selected | (request_data[lane][LOW +: BITS] & {BITS{grant[lane]}});
      end
    end

    // -------------------------------------------------------------------------
    // Output register
    // -------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        priority_mask <= '0;
        valid         <= 1'b0;
      end else begin
        if (take) begin
          priority_mask <= ~(grant | (grant - NUM_LANES'(1)));
        end
        if (load) begin
          valid <= request != '0;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (take) begin
        data <= selected;
      end
    end

    assign desc_data[LOW +: BITS] = data;
    assign slice_grant[slice]     = grant;
    assign slice_take[slice]      = take;
    assign slice_valid[slice]     = valid;
  end

  assign pop        = slice_take[0] ? slice_grant[0] : '0;
  assign desc_valid = slice_valid[0];

endmodule
