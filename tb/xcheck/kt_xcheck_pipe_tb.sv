// -----------------------------------------------------------------------------
// kt_xcheck_pipe_tb.sv  Four-state reset check of the partition
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module kt_xcheck_pipe_tb;

  import kurtatsch_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam realtime CORE_HIGH      = 0.417;
  localparam realtime CORE_LOW       = 0.416;
  localparam realtime RING_HALF      = 2.0;

  localparam int      CORE_RESET     = 4;
  localparam int      RING_RESET     = 4;
  localparam int      POWER_UP       = 3;
  localparam int      READY_TIMEOUT  = 400;
  localparam int      DESCRIPTORS    = 16;
  localparam int      RING_TIMEOUT   = 64;
  localparam int      DRAIN_CYCLES   = 64;
  localparam int      REPORT_LIMIT   = 8;
  localparam realtime WATCHDOG_NS    = 20000.0;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic                        core_clk       = 1'b0;
  logic                        ring_clk       = 1'b0;
  logic                        core_rst_n     = 1'b1;
  logic                        ring_rst_n     = 1'b1;
  logic                        test_mode      = 1'b0;
  logic                        scan_en        = 1'b0;
  logic [PIPE_SCAN_CHAINS-1:0] scan_in        = 'x;
  logic [PIPE_SCAN_CHAINS-1:0] scan_out;
  logic                        desc_valid     = 1'b0;
  logic [DESC_BITS-1:0]        desc_data      = 'x;
  logic                        desc_ready;
  logic                        dec_valid;
  logic [DEC_BITS-1:0]         dec_data;
  logic                        occ_valid      = 1'b0;
  logic [OCC_BITS-1:0]         occ_data       = 'x;
  logic                        ring_in_valid  = 1'b0;
  logic [RING_BITS-1:0]        ring_in_data   = 'x;
  logic                        ring_out_valid;
  logic [RING_BITS-1:0]        ring_out_data;
  logic                        bist_run       = 1'b0;
  logic                        bist_done;
  logic [3:0]                  bist_fail;

  kurtatsch_pipe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .ring_out_data  (ring_out_data),
    .bist_run       (bist_run),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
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

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------

  // Every output is registered, so its value at a falling edge holds for the
  // whole cycle.
  bit checking;
  int checked_cycles;
  int unknowns;
  int decisions;
  int ring_beats;

  task automatic note_unknown(string name, string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("XCHECK %.3f ns: %s is %s", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(desc_ready))     note_unknown("desc_ready", $sformatf("%b", desc_ready));
      if ($isunknown(dec_valid))      note_unknown("dec_valid", $sformatf("%b", dec_valid));
      if ($isunknown(ring_out_valid)) note_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(bist_done))      note_unknown("bist_done", $sformatf("%b", bist_done));
      if ($isunknown(bist_fail))      note_unknown("bist_fail", $sformatf("%b", bist_fail));
      if (dec_valid === 1'b1) begin
        decisions++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) begin
      ring_beats++;
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  function automatic logic [DESC_BITS-1:0] descriptor(int index);
    logic [DESC_BITS-1:0] word;
    word                                          = '0;
    word[DESC_PORT_BIT]                           = index[0];
    word[DESC_RANK_LSB +: RANK_BITS]              = RANK_BITS'($urandom);
    word[DESC_LENGTH_LSB +: LENGTH_BITS]          = LENGTH_BITS'(64 + index);
    word[DESC_HANDLE_LSB +: HANDLE_BITS]          = HANDLE_BITS'(index);
    return word;
  endfunction

  // desc_ready is sampled at the falling edge before the rising edge that
  // takes the descriptor.
  task automatic send_descriptors();
    int  index;
    bit  accepted;
    index = 0;
    while (index < DESCRIPTORS) begin
      desc_valid = 1'b1;
      desc_data  = descriptor(index);
      accepted   = desc_ready === 1'b1;
      @(negedge core_clk);
      if (accepted) begin
        index++;
      end
    end
    desc_valid = 1'b0;
    desc_data  = 'x;
  endtask

  task automatic send_release();
    occ_valid                            = 1'b1;
    occ_data                             = '0;
    occ_data[OCC_BYTES_LSB +: BYTES_BITS] = BYTES_BITS'(100);
    @(negedge core_clk);
    occ_valid = 1'b0;
    occ_data  = 'x;
  endtask

  // A read of PIPE_INFO at hop count 0 is answered by this partition
  task automatic send_ring_read();
    @(negedge ring_clk);
    ring_in_valid                                  = 1'b1;
    ring_in_data                                   = '0;
    ring_in_data[RING_ID_LSB +: 8]                 = BLOCK_ID;
    ring_in_data[PIPE_ADDR_BITS-1:0]               = REG_PIPE_INFO;
    @(negedge ring_clk);
    ring_in_data = '0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    repeat (RING_TIMEOUT) @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic conclude(string failure);
    if (failure == "" && unknowns == 0) begin
      $display("XCHECK PASS kurtatsch_pipe: no unknown control output in %0d cycles, %0d decisions, %0d ring beats",
               checked_cycles, decisions, ring_beats);
      $finish;
      return;
    end
    if (failure == "") begin
      failure = "unknown control outputs";
    end
    $display("XCHECK FAIL kurtatsch_pipe: %s in %0d cycles, %0d unknown, %0d decisions, %0d ring beats",
             failure, checked_cycles, unknowns, decisions, ring_beats);
    $fatal(1, "four-state reset check failed");
  endtask

  initial begin
    int waited;

    // Power-up, then both resets at their minimum lengths
    repeat (POWER_UP) @(negedge core_clk);
    fork
      pulse_core_reset();
      pulse_ring_reset();
    join
    checking = 1'b1;

    // Counter clear
    waited = 0;
    while (desc_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (desc_ready !== 1'b1) begin
      conclude("desc_ready did not rise");
    end

    // Descriptors, a release and a register read
    fork
      send_descriptors();
      send_release();
      send_ring_read();
    join
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    if (decisions != DESCRIPTORS) begin
      conclude($sformatf("%0d of %0d decisions", decisions, DESCRIPTORS));
    end
    if (ring_beats != 2) begin
      conclude("no two-beat ring response");
    end
    conclude("");
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    conclude("watchdog");
  end

endmodule
