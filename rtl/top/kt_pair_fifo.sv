// -----------------------------------------------------------------------------
// kt_pair_fifo.sv  Credit FIFO of one lane and pipe
// -----------------------------------------------------------------------------

module kt_pair_fifo #(
  parameter int DEPTH  = 4,
  parameter int WIDTH  = 61,
  parameter int SLICES = 4
) (
  input  logic             core_clk,
  input  logic             rst_n,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop,

  output logic             credit
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SLICE_BITS = (WIDTH + SLICES - 1) / SLICES;

  logic [WIDTH-1:0]      entry [DEPTH];
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      read_select [SLICES];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] next_count;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Entries load on an enable, not behind clock gates. Three hundred gates
  // along the strip left the top's clock tree with 300 ps between gated and
  // plain registers. One-hot pointers keep the enable one gate deep.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] word;

    always_ff @(posedge core_clk) begin
      if (write_valid && write_select[k])
        word <= write_data;
    end

    assign entry[k] = word;
  end

  // Each slice of the read mux has its own copy of the read pointer, so that
  // no pointer flop drives the whole width
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_read
    localparam int LOW  = slice * SLICE_BITS;
    localparam int BITS = (LOW + SLICE_BITS <= WIDTH) ? SLICE_BITS : WIDTH - LOW;

    logic [BITS-1:0] word;

    always_comb begin
      word = '0;
      for (int k = 0; k < DEPTH; k++) begin
        word = word | (entry[k][LOW +: BITS] & {BITS{read_select[slice][k]}});
      end
    end

    assign read_data[LOW +: BITS] = word;
  end

  // ---------------------------------------------------------------------------
  // Pointers, count and credit
  // ---------------------------------------------------------------------------

  // The arbiter's grant starts from read_valid, so it comes straight from a flop
  assign next_count = count + COUNT_BITS'(write_valid) - COUNT_BITS'(read_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= '{default: DEPTH'(1)};
      count        <= '0;
      read_valid   <= 1'b0;
      credit       <= 1'b0;
    end else begin
      if (write_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (read_pop) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          read_select[slice] <= {read_select[slice][DEPTH-2:0], read_select[slice][DEPTH-1]};
        end
      end
      count      <= next_count;
      read_valid <= next_count != '0;
      credit     <= read_pop;
    end
  end

endmodule
