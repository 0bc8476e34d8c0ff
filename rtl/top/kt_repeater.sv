// -----------------------------------------------------------------------------
// kt_repeater.sv  Pipeline flop stages on long spine wires
// -----------------------------------------------------------------------------

module kt_repeater #(
  parameter int               WIDTH      = 1,
  parameter int               STAGES     = 1,
  parameter logic [WIDTH-1:0] RESET_MASK = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] clear;

  // Only the bits in RESET_MASK are cleared, so data bits stay plain flops
  assign clear = rst_n ? '0 : RESET_MASK;

  always_ff @(posedge clk) begin
    stage[0] <= d & ~clear;
    for (int s = 1; s < STAGES; s++) begin
      stage[s] <= stage[s-1] & ~clear;
    end
  end

  assign q = stage[STAGES-1];

endmodule
