// -----------------------------------------------------------------------------
// kt_xcheck_top_tb.sv  Four-state reset check of the top level
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module kt_xcheck_top_tb;

  import kurtatsch_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam realtime CORE_HIGH         = 0.417;
  localparam realtime CORE_LOW          = 0.416;
  localparam realtime RING_HALF         = 2.0;
  localparam realtime TCK_HALF          = 10.0;

  localparam int      CORE_RESET        = 4;
  localparam int      RING_RESET        = 4;
  localparam int      TAP_RESET         = 3;
  localparam int      POWER_UP          = 3;
  localparam int      CORE_SETTLE       = 8;
  localparam int      RING_SETTLE       = 8;
  localparam int      TAP_SETTLE        = 4;
  localparam int      TRST_DELAY        = 4;
  localparam int      TRST_STOPPED      = 4;
  localparam int      READY_TIMEOUT     = 400;
  localparam int      LANE_DESCRIPTORS  = 4;
  localparam int      RING_TIMEOUT      = 128;
  localparam int      DRAIN_CYCLES      = 200;
  localparam int      REPORT_LIMIT      = 8;
  localparam realtime WATCHDOG_NS       = 40000.0;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic                           core_clk       = 1'b0;
  logic                           core_rst_n     = 1'b1;
  logic                           ring_clk       = 1'b0;
  logic                           ring_rst_n     = 1'b1;
  logic                           tap_tck        = 1'b0;
  logic                           tap_tms        = 1'b1;
  logic                           tap_tdi        = 1'b0;
  logic                           tap_trst_n     = 1'b1;
  logic                           tap_tdo;
  logic                           test_mode      = 1'b0;
  logic                           scan_en        = 1'b0;
  logic [SCAN_CHAINS-1:0]         scan_in        = 'x;
  logic [SCAN_CHAINS-1:0]         scan_out;
  logic [NUM_LANES-1:0]           desc_valid     = '0;
  logic [NUM_LANES*DESC_BITS-1:0] desc_data      = 'x;
  logic [NUM_LANES-1:0]           desc_ready;
  logic [NUM_PIPES-1:0]           dec_valid;
  logic [NUM_PIPES*DEC_BITS-1:0]  dec_data;
  logic [NUM_PIPES-1:0]           occ_valid      = '0;
  logic [NUM_PIPES*OCC_BITS-1:0]  occ_data       = 'x;
  logic                           ring_in_valid  = 1'b0;
  logic [RING_BITS-1:0]           ring_in_data   = 'x;
  logic                           ring_out_valid;
  logic [RING_BITS-1:0]           ring_out_data;

  kurtatsch dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tap_tck        (tap_tck),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_trst_n     (tap_trst_n),
    .tap_tdo        (tap_tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .occ_valid      (occ_valid),
    .occ_data       (occ_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    forever begin
      #CORE_LOW  core_clk = 1'b1;
      #CORE_HIGH core_clk = 1'b0;
    end
  end

  always #RING_HALF ring_clk = ~ring_clk;

  // +tck=stopped holds TCK low, so the TAP keeps its power-up state for the
  // whole run. tap_tdo then holds its power-up value, unknown in a netlist,
  // and is not judged. TRST stays high unless +trst=pulse adds a pulse after
  // the core reset. BIST must not start, and every other control output
  // must be known.
  bit tck_stopped;
  bit trst_pulse;

  initial begin
    string tck_mode;
    string trst_mode;
    if ($value$plusargs("tck=%s", tck_mode)) begin
      tck_stopped = tck_mode == "stopped";
    end
    if ($value$plusargs("trst=%s", trst_mode)) begin
      trst_pulse = trst_mode == "pulse";
    end
    while (!tck_stopped) begin
      #TCK_HALF tap_tck = ~tap_tck;
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------

  // Outputs are sampled at the falling edge of their own clock, where a
  // registered value holds. TDO changes at the falling edge of TCK, so it is
  // sampled at the rising edge.
  bit core_checking;
  bit ring_checking;
  bit tap_checking;
  int checked_cycles;
  int unknowns;
  int decisions [NUM_PIPES];
  int ring_beats;

  task automatic note_unknown(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("XCHECK %.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      checked_cycles++;
      if ($isunknown(desc_ready)) note_unknown("desc_ready", $sformatf("%b", desc_ready));
      if ($isunknown(dec_valid))  note_unknown("dec_valid", $sformatf("%b", dec_valid));
      for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
        if (dec_valid[pipe] === 1'b1) begin
          decisions[pipe]++;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if ($isunknown(ring_out_valid)) note_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        ring_beats++;
      end
    end
  end

  always @(posedge tap_tck) begin
    if (tap_checking && $isunknown(tap_tdo)) begin
      note_unknown("tap_tdo", $sformatf("%b", tap_tdo));
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  // Lane i sends to pipe 7-i, so every descriptor crosses the spine
  function automatic logic [DESC_BITS-1:0] descriptor(int lane, int index);
    logic [DESC_BITS-1:0] word;
    word                                 = '0;
    word[DESC_PIPE_LSB +: 3]             = 3'(NUM_PIPES - 1 - lane);
    word[DESC_PORT_BIT]                  = index[0];
    word[DESC_RANK_LSB +: RANK_BITS]     = RANK_BITS'($urandom);
    word[DESC_LENGTH_LSB +: LENGTH_BITS] = LENGTH_BITS'(64 + index);
    word[DESC_HANDLE_LSB +: HANDLE_BITS] = HANDLE_BITS'(lane * LANE_DESCRIPTORS + index);
    return word;
  endfunction

  task automatic send_lane(int lane);
    int index;
    bit accepted;
    index = 0;
    while (index < LANE_DESCRIPTORS) begin
      desc_valid[lane]                        = 1'b1;
      desc_data[lane*DESC_BITS +: DESC_BITS]  = descriptor(lane, index);
      accepted                                = desc_ready[lane] === 1'b1;
      @(negedge core_clk);
      if (accepted) begin
        index++;
      end
    end
    desc_valid[lane]                       = 1'b0;
    desc_data[lane*DESC_BITS +: DESC_BITS] = 'x;
  endtask

  task automatic send_descriptors();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      automatic int lane_index = lane;
      fork
        send_lane(lane_index);
      join_none
    end
    wait fork;
  endtask

  // One request at a time, each answered by two beats
  task automatic ring_read(logic [RING_ADDR_BITS-1:0] address);
    int expected;
    int waited;
    expected = ring_beats + 2;
    @(negedge ring_clk);
    ring_in_valid                   = 1'b1;
    ring_in_data                    = '0;
    ring_in_data[RING_ID_LSB +: 8]  = BLOCK_ID;
    ring_in_data[RING_ADDR_BITS-1:0] = address;
    @(negedge ring_clk);
    ring_in_data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    waited = 0;
    while (ring_beats < expected && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
  endtask

  task automatic ring_reads();
    ring_read(REG_BLOCK_INFO);
    ring_read({4'(NUM_PIPES), REG_PIPE_INFO});
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (CORE_SETTLE) @(negedge core_clk);
    core_checking = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_SETTLE) @(negedge ring_clk);
    ring_checking = 1'b1;
  endtask

  task automatic pulse_tap_reset();
    if (tck_stopped && trst_pulse) begin
      repeat (CORE_RESET + 1 + TRST_DELAY) @(negedge core_clk);
      tap_trst_n = 1'b0;
      repeat (TRST_STOPPED) @(negedge core_clk);
      tap_trst_n = 1'b1;
      return;
    end
    if (tck_stopped) begin
      return;
    end
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    repeat (TAP_RESET) @(negedge tap_tck);
    tap_trst_n = 1'b1;
    repeat (TAP_SETTLE) @(negedge tap_tck);
    tap_checking = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  function automatic string summary();
    string text;
    text = $sformatf("%0d cycles, %0d unknown, decisions", checked_cycles, unknowns);
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      text = {text, $sformatf(" %0d", decisions[pipe])};
    end
    text = {text, $sformatf(", %0d ring beats, tap_tdo %b", ring_beats, tap_tdo)};
    return text;
  endfunction

  task automatic conclude(string failure);
    string mode;
    mode = tck_stopped ? "TCK stopped" : "TCK running";
    if (failure == "" && unknowns == 0) begin
      $display("XCHECK PASS kurtatsch, %s: no unknown control output in %s", mode, summary());
      $finish;
      return;
    end
    if (failure == "") begin
      failure = "unknown control outputs";
    end
    $display("XCHECK FAIL kurtatsch, %s: %s in %s", mode, failure, summary());
    $fatal(1, "four-state reset check failed");
  endtask

  initial begin
    int waited;

    // Power-up, then every reset at its minimum length
    repeat (POWER_UP) @(negedge core_clk);
    fork
      pulse_core_reset();
      pulse_ring_reset();
      pulse_tap_reset();
    join

    // Lanes and partitions out of reset
    waited = 0;
    while (desc_ready !== '1 && waited < READY_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (desc_ready !== '1) begin
      conclude("desc_ready did not rise on every lane");
    end

    // A started BIST would hold the partitions and their decisions back
    fork
      send_descriptors();
      ring_reads();
    join
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (decisions[pipe] != LANE_DESCRIPTORS) begin
        conclude($sformatf("pipe %0d made %0d of %0d decisions", pipe, decisions[pipe], LANE_DESCRIPTORS));
      end
    end
    if (ring_beats != 4) begin
      conclude($sformatf("%0d of 4 ring response beats", ring_beats));
    end
    conclude("");
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    conclude("watchdog");
  end

endmodule
