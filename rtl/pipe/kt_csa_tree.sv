// -----------------------------------------------------------------------------
// kt_csa_tree.sv  Carry-save reduction of many operands to two rows
// -----------------------------------------------------------------------------

module kt_csa_tree #(
  parameter int OPERANDS = 3,
  parameter int WIDTH    = 8
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  // ---------------------------------------------------------------------------
  // Tree shape
  // ---------------------------------------------------------------------------

  // Every group of three rows becomes two, so a level keeps n - n/3 rows.
  function automatic int rows_at(int level);
    int rows;
    rows = OPERANDS;
    for (int l = 0; l < level; l++)
      rows = rows - rows / 3;
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2)
      levels++;
    return levels;
  endfunction

  function automatic int first_row(int level);
    int index;
    index = 0;
    for (int l = 0; l < level; l++)
      index += rows_at(l);
    return index;
  endfunction

  localparam int LEVELS = level_count();
  localparam int ROWS   = first_row(LEVELS) + rows_at(LEVELS);
  localparam int LAST   = first_row(LEVELS);

  logic [WIDTH-1:0] row [ROWS];

  for (genvar i = 0; i < OPERANDS; i++) begin : operand
    assign row[i] = operands[i];
  end

  // ---------------------------------------------------------------------------
  // Full-adder levels
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int INPUTS = rows_at(l);
    localparam int GROUPS = INPUTS / 3;
    localparam int SOURCE = first_row(l);
    localparam int TARGET = first_row(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a        = row[SOURCE + 3 * g];
      assign b        = row[SOURCE + 3 * g + 1];
      assign c        = row[SOURCE + 3 * g + 2];
      assign majority = (a & b) | (a & c) | (b & c);

      assign row[TARGET + 2 * g]     = a ^ b ^ c;
      assign row[TARGET + 2 * g + 1] = majority << 1;
    end

    for (genvar r = 0; r < INPUTS - 3 * GROUPS; r++) begin : pass
      assign row[TARGET + 2 * GROUPS + r] = row[SOURCE + 3 * GROUPS + r];
    end
  end

  // ---------------------------------------------------------------------------
  // Result rows
  // ---------------------------------------------------------------------------

  assign sum = row[LAST];

  if (rows_at(LEVELS) > 1) begin : two_rows
    assign carry = row[LAST + 1];
  end else begin : one_row
    assign carry = '0;
  end

endmodule
