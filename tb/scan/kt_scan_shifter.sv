// -----------------------------------------------------------------------------
// kt_scan_shifter.sv  Scan shift stimulus and chain comparison
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module kt_scan_shifter #(
  parameter int      CHAINS = 12,
  parameter realtime PERIOD = 10.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // Eight zeros and a one, then eight ones and a zero, mark the start of the
  // stream, so that a chain of the wrong length shows where its data came out.
  localparam int          MARKER_BITS = 18;
  localparam int          RANDOM_BITS = 96;
  localparam int          REPORT_LIMIT = 4;
  localparam int          LENGTH_LIMIT = 4096;

  function automatic logic marker_bit(int position);
    return (position < 9) ? (position == 8) : (position != 17);
  endfunction

  // ---------------------------------------------------------------------------
  // Chain file
  // ---------------------------------------------------------------------------

  int    lengths    [CHAINS];
  int    inversions [CHAINS];
  bit    defined    [CHAINS];
  string chain_path;

  task automatic read_chains(output int faults);
    int    file;
    int    chain;
    int    value;
    int    declared;
    string line;
    string key;

    faults   = 0;
    chain    = -1;
    declared = -1;
    foreach (defined[index]) begin
      defined[index]    = 1'b0;
      lengths[index]    = -1;
      inversions[index] = -1;
    end

    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("SCAN FAIL no chain file given (+chains=FILE)");
      faults++;
      return;
    end
    file = $fopen(chain_path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot read the chain file %s", chain_path);
      faults++;
      return;
    end

    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chains %d", value) == 1) begin
        declared = value;
      end else if ($sscanf(line, "chain %d", value) == 1) begin
        chain = value;
        if (chain < 0 || chain >= CHAINS) begin
          $display("SCAN FAIL the chain file has chain %0d, the design %0d chains", chain, CHAINS);
          faults++;
          chain = -1;
        end else if (defined[chain]) begin
          $display("SCAN FAIL the chain file has chain %0d twice", chain);
          faults++;
        end else begin
          defined[chain] = 1'b1;
        end
      end else if (chain >= 0 && $sscanf(line, " %s %d", key, value) == 2) begin
        if (key == "length") begin
          lengths[chain] = value;
        end else if (key == "inversion") begin
          inversions[chain] = value;
        end
      end
    end
    $fclose(file);

    if (declared != CHAINS) begin
      $display("SCAN FAIL the chain file declares %0d chains, the design has %0d", declared, CHAINS);
      faults++;
    end
    for (int index = 0; index < CHAINS; index++) begin
      if (!defined[index] || lengths[index] <= 0 || lengths[index] > LENGTH_LIMIT
          || !(inversions[index] inside {0, 1})) begin
        $display("SCAN FAIL chain %0d is missing from the chain file or has no length", index);
        faults++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------

  // Each chain gets the marker and then its own pseudo-random bits, from a
  // 16-bit LFSR seeded with the chain number.
  function automatic logic [CHAINS-1:0] stream_bits(int position, ref logic [15:0] state [CHAINS]);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (position < MARKER_BITS) begin
        bits[chain] = marker_bit(position);
      end else begin
        bits[chain]  = state[chain][0];
        state[chain] = {state[chain][0] ^ state[chain][2] ^ state[chain][3] ^ state[chain][5],
                        state[chain][15:1]};
      end
    end
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] observed [];
  int                cycles;

  initial begin
    clk     = 1'b0;
    scan_in = '0;
  end

  initial begin
    int          faults;
    int          longest;
    int          errors;
    int          unknown;
    int          measured;
    int          run;
    int          seen_inversion;
    logic [15:0] state [CHAINS];
    logic        expected;
    logic        actual;
    logic        previous;

    read_chains(faults);
    if (faults > 0) begin
      $error("scan shift cannot start");
      $finish;
    end

    longest = 0;
    foreach (lengths[chain]) begin
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    cycles = longest + MARKER_BITS + RANDOM_BITS;
    stimulus = new[cycles];
    observed = new[cycles];
    foreach (state[chain]) begin
      state[chain] = 16'(chain + 1);
    end
    for (int position = 0; position < cycles; position++) begin
      stimulus[position] = stream_bits(position, state);
    end
    $display("SCAN %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns, chain file %s",
             CHAINS, longest, cycles, PERIOD, chain_path);

    // Sample in the low phase before each rising edge, then drive the next bit
    for (int position = 0; position < cycles; position++) begin
      #(PERIOD / 4);
      observed[position] = scan_out;
      scan_in            = stimulus[position];
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Compare
    // -------------------------------------------------------------------------

    // Bit n of the stream leaves a chain of L flops at sample n + L, inverted
    // by the chain's inversion. Earlier samples hold the start state.
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors   = 0;
      unknown  = 0;
      measured = -1;
      run      = 0;
      for (int position = lengths[chain]; position < cycles; position++) begin
        expected = stimulus[position - lengths[chain]][chain] ^ inversions[chain][0];
        actual   = observed[position][chain];
        if ($isunknown(actual)) begin
          unknown++;
        end
        if (actual !== expected) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("SCAN chain %0d sample %0d: scan_out %b, expected %b", chain, position, actual, expected);
          end
        end
      end

      // Length and inversion as seen: the first bit that differs from eight
      // known equal bits before it ends the first marker
      seen_inversion = -1;
      for (int position = 0; position < cycles && measured < 0; position++) begin
        actual = observed[position][chain];
        if ($isunknown(actual)) begin
          run = 0;
        end else if (run >= 8 && actual !== previous) begin
          measured       = position - 8;
          seen_inversion = previous;
        end else begin
          run = (run > 0 && actual === previous) ? run + 1 : 1;
        end
        previous = actual;
      end

      if (errors == 0 && measured == lengths[chain] && seen_inversion == inversions[chain]) begin
        $display("SCAN chain %0d: %0d flops, inversion %0d, %0d bits matched",
                 chain, lengths[chain], inversions[chain], cycles - lengths[chain]);
      end else begin
        $display("SCAN chain %0d: MISMATCH, %0d of %0d bits wrong, %0d unknown, %0d flops and inversion %0d expected, %0d and %0d seen",
                 chain, errors, cycles - lengths[chain], unknown, lengths[chain], inversions[chain],
                 measured, seen_inversion);
        faults++;
      end
    end

    if (faults == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", faults, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
