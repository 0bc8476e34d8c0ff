// -----------------------------------------------------------------------------
// kt_mbist_netlist_tb.sv  Memory BIST of the top netlist through the TAP
// -----------------------------------------------------------------------------

module kt_mbist_netlist_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import kurtatsch_pkg::NUM_PIPES;
  import kurtatsch_pkg::NUM_LANES;
  import kurtatsch_pkg::SCAN_CHAINS;
  import kurtatsch_pkg::DESC_BITS;
  import kurtatsch_pkg::DEC_BITS;
  import kurtatsch_pkg::OCC_BITS;
  import kurtatsch_pkg::RING_BITS;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // The three clocks start at phases that keep their edges apart
  localparam realtime CORE_PERIOD     = 0.833;
  localparam realtime CORE_PHASE      = 0.291;
  localparam realtime RING_PERIOD     = 4.0;
  localparam realtime RING_PHASE      = 1.377;
  localparam realtime TCK_PERIOD      = 20.0;
  localparam realtime TCK_PHASE       = 7.313;

  localparam int      CORE_RESET      = 4;
  localparam int      RING_RESET      = 4;
  localparam int      TRST_CYCLES     = 3;
  localparam int      TRST_SETTLE     = 2;
  localparam int      READY_TIMEOUT   = 400;
  localparam int      ARM_TCK_CYCLES  = 4;
  localparam int      BIST_CYCLES_MAX = 16384;
  localparam realtime POLL_TIMEOUT    = 20000.0;
  localparam realtime WATCHDOG        = 60000.0;
  localparam int      REPORT_LIMIT    = 8;

  // Values from the TAP section of the interface specification
  localparam int          IR_LENGTH      = 4;
  localparam logic [3:0]  IR_CAPTURED    = 4'b0101;
  localparam logic [3:0]  IR_MBIST_CTRL  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STAT  = 4'b1001;
  localparam logic [31:0] IDCODE         = 32'h14B5_4001;
  localparam int          STATUS_BITS    = 40;
  localparam int          MACROS         = 4;

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  logic                           core_clk       = 1'b0;
  logic                           core_rst_n     = 1'b0;
  logic                           ring_clk       = 1'b0;
  logic                           ring_rst_n     = 1'b0;
  logic                           tap_tck        = 1'b0;
  logic                           tap_tms        = 1'b1;
  logic                           tap_tdi        = 1'b0;
  logic                           tap_trst_n     = 1'b1;
  wire                            tap_tdo;
  logic                           test_mode      = 1'b0;
  logic                           scan_en        = 1'b0;
  logic [SCAN_CHAINS-1:0]         scan_in        = '0;
  wire  [SCAN_CHAINS-1:0]         scan_out;
  logic [NUM_LANES-1:0]           desc_valid     = '0;
  logic [NUM_LANES*DESC_BITS-1:0] desc_data      = '0;
  wire  [NUM_LANES-1:0]           desc_ready;
  wire  [NUM_PIPES-1:0]           dec_valid;
  wire  [NUM_PIPES*DEC_BITS-1:0]  dec_data;
  logic [NUM_PIPES-1:0]           occ_valid      = '0;
  logic [NUM_PIPES*OCC_BITS-1:0]  occ_data       = '0;
  logic                           ring_in_valid  = 1'b0;
  logic [RING_BITS-1:0]           ring_in_data   = '0;
  wire                            ring_out_valid;
  wire  [RING_BITS-1:0]           ring_out_data;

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
    #CORE_PHASE;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #RING_PHASE;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    #TCK_PHASE;
    forever begin
      tap_tck = ~tap_tck;
      #(TCK_PERIOD / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Partition pins
  // ---------------------------------------------------------------------------

  // Observed only, for the run length and the return to service
  wire [NUM_PIPES-1:0] pipe_bist_run = {
    dut.u_pipe7.bist_run, dut.u_pipe6.bist_run, dut.u_pipe5.bist_run, dut.u_pipe4.bist_run,
    dut.u_pipe3.bist_run, dut.u_pipe2.bist_run, dut.u_pipe1.bist_run, dut.u_pipe0.bist_run
  };

  wire [NUM_PIPES-1:0] pipe_bist_done = {
    dut.u_pipe7.bist_done, dut.u_pipe6.bist_done, dut.u_pipe5.bist_done, dut.u_pipe4.bist_done,
    dut.u_pipe3.bist_done, dut.u_pipe2.bist_done, dut.u_pipe1.bist_done, dut.u_pipe0.bist_done
  };

  wire [NUM_PIPES-1:0] pipe_desc_ready = {
    dut.u_pipe7.desc_ready, dut.u_pipe6.desc_ready, dut.u_pipe5.desc_ready, dut.u_pipe4.desc_ready,
    dut.u_pipe3.desc_ready, dut.u_pipe2.desc_ready, dut.u_pipe1.desc_ready, dut.u_pipe0.desc_ready
  };

  longint core_cycle;
  longint run_edge   [NUM_PIPES];
  longint done_edge  [NUM_PIPES];
  longint ready_edge [NUM_PIPES];
  logic   [NUM_PIPES-1:0] run_seen;
  logic   [NUM_PIPES-1:0] done_seen;
  logic   [NUM_PIPES-1:0] ready_seen;

  initial begin
    run_seen   = '0;
    done_seen  = '0;
    ready_seen = '0;
  end

  always @(negedge core_clk) begin
    core_cycle++;
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (!run_seen[pipe] && pipe_bist_run[pipe] === 1'b1) begin
        run_seen[pipe] = 1'b1;
        run_edge[pipe] = core_cycle;
      end
      if (run_seen[pipe] && !done_seen[pipe] && pipe_bist_done[pipe] === 1'b1) begin
        done_seen[pipe] = 1'b1;
        done_edge[pipe] = core_cycle;
      end
      if (done_seen[pipe] && !ready_seen[pipe] && pipe_desc_ready[pipe] === 1'b1) begin
        ready_seen[pipe] = 1'b1;
        ready_edge[pipe] = core_cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  int errors;

  task automatic report_error(string message);
    errors++;
    $display("MBIST ERROR %.3f ns: %s", $realtime, message);
  endtask

  task automatic conclude(string failure);
    if (failure != "") begin
      report_error(failure);
    end
    if (errors == 0) begin
      $display("MBIST PASS");
      $finish;
    end else begin
      $display("MBIST FAIL: %0d errors", errors);
      $fatal(1, "memory BIST check failed");
    end
  endtask

  initial begin
    #WATCHDOG;
    conclude("watchdog expired");
  end

  // ---------------------------------------------------------------------------
  // TAP access
  // ---------------------------------------------------------------------------

  // TDO is judged from the end of the TRST pulse on, at every rising edge
  bit tdo_checked;
  int tdo_unknowns;

  always @(posedge tap_tck) begin
    if (tdo_checked && $isunknown(tap_tdo)) begin
      tdo_unknowns++;
      if (tdo_unknowns <= REPORT_LIMIT) begin
        report_error($sformatf("tap_tdo is %b", tap_tdo));
      end else begin
        errors++;
      end
    end
  end

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_move(input logic tms, input int count);
    logic tdo;
    repeat (count) begin
      tap_step(tms, 1'b0, tdo);
    end
  endtask

  // TRST is sampled on TCK, so it is held for whole TCK cycles with TMS
  // high. Its synchronizer holds the TAP in reset for two more rising edges,
  // which must not see TMS low.
  task automatic tap_reset();
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    tap_tms    = 1'b1;
    repeat (TRST_CYCLES) begin
      @(negedge tap_tck);
    end
    tap_trst_n  = 1'b1;
    tdo_checked = 1'b1;
    tap_move(1'b1, TRST_SETTLE);
  endtask

  // Run-Test/Idle to Shift-IR and back to Run-Test/Idle
  task automatic tap_instruction(input logic [IR_LENGTH-1:0] code);
    logic [IR_LENGTH-1:0] captured;
    logic                 tdo;
    tap_move(1'b1, 2);
    tap_move(1'b0, 2);
    for (int bit_index = 0; bit_index < IR_LENGTH; bit_index++) begin
      tap_step(bit_index == IR_LENGTH - 1, code[bit_index], tdo);
      captured[bit_index] = tdo;
    end
    tap_move(1'b1, 1);
    tap_move(1'b0, 1);
    if (captured !== IR_CAPTURED) begin
      report_error($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURED));
    end
  endtask

  // Run-Test/Idle to Shift-DR, then Update-DR and back to Run-Test/Idle
  task automatic tap_data(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_move(1'b1, 1);
    tap_move(1'b0, 2);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_move(1'b1, 1);
    tap_move(1'b0, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Expected result
  // ---------------------------------------------------------------------------

  // +stuck_pipe=P +stuck_macro=M name the macro with a stuck bit. Without
  // them every fail bit must be clear.
  logic [MACROS*NUM_PIPES-1:0] expected_fail;

  initial begin
    int stuck_pipe;
    int stuck_macro;
    expected_fail = '0;
    if ($value$plusargs("stuck_pipe=%d", stuck_pipe) && $value$plusargs("stuck_macro=%d", stuck_macro)) begin
      expected_fail[MACROS*stuck_pipe + stuck_macro] = 1'b1;
    end
  end

  function automatic string fail_list(logic [MACROS*NUM_PIPES-1:0] fail);
    string text;
    text = "";
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (fail[MACROS*pipe + macro] !== 1'b0) begin
          text = {text, $sformatf(" pipe %0d macro %0d (%b)", pipe, macro, fail[MACROS*pipe + macro])};
        end
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [63:0]            data;
    logic [STATUS_BITS-1:0] status;
    logic [NUM_PIPES-1:0]   done;
    logic [MACROS*NUM_PIPES-1:0] fail;
    realtime                started;
    int                     waited;
    int                     polls;
    int                     timeout_ns;
    realtime                poll_timeout;

    // Core and ring resets at their minimum length
    fork
      begin
        repeat (CORE_RESET) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    waited = 0;
    while (desc_ready !== '1 && waited < READY_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (desc_ready !== '1) begin
      conclude($sformatf("desc_ready is %b after %0d cycles", desc_ready, waited));
    end
    $display("MBIST %.3f ns: out of reset", $realtime);

    // TRST after the core reset, then IDCODE from Test-Logic-Reset
    tap_reset();
    tap_move(1'b0, 1);
    tap_data('0, 32, data);
    if (data[31:0] !== IDCODE) begin
      report_error($sformatf("IDCODE reads %h, expected %h", data[31:0], IDCODE));
    end
    $display("MBIST %.3f ns: IDCODE %h", $realtime, data[31:0]);

    // Test-Logic-Reset with the run bit low arms BIST
    tap_move(1'b1, 3);
    tap_move(1'b1, ARM_TCK_CYCLES);
    tap_move(1'b0, 1);

    // Status before the run
    tap_instruction(IR_MBIST_STAT);
    tap_data('0, STATUS_BITS, data);
    status = data[STATUS_BITS-1:0];
    if (status !== '0) begin
      report_error($sformatf("MBIST_STATUS reads %h before the run, expected 0", status));
    end

    // Run bit set at Update-DR
    tap_instruction(IR_MBIST_CTRL);
    tap_data(64'd1, 1, data);
    started = $realtime;
    if (data[0] !== 1'b0) begin
      report_error($sformatf("MBIST_CTRL captured run bit %b, expected 0", data[0]));
    end
    $display("MBIST %.3f ns: run bit set", $realtime);

    // Poll until every pipe is done
    poll_timeout = POLL_TIMEOUT;
    if ($value$plusargs("poll_timeout=%d", timeout_ns)) begin
      poll_timeout = timeout_ns * 1.0;
    end
    tap_instruction(IR_MBIST_STAT);
    polls = 0;
    done  = '0;
    while (done !== '1 && $realtime - started < poll_timeout) begin
      tap_data('0, STATUS_BITS, data);
      status = data[STATUS_BITS-1:0];
      done   = status[NUM_PIPES-1:0];
      polls++;
      if ($isunknown(status)) begin
        report_error($sformatf("MBIST_STATUS reads %h", status));
      end
    end
    fail = status[STATUS_BITS-1:NUM_PIPES];
    $display("MBIST %.3f ns: status %h after %0d polls", $realtime, status, polls);
    if (done !== '1) begin
      conclude($sformatf("done bits %b after %.0f ns", done, poll_timeout));
    end

    // Fail bits against the expected stuck macro
    $display("MBIST fail bits:%s", fail_list(fail));
    if (fail !== expected_fail) begin
      report_error($sformatf("fail bits %h, expected %h (expected:%s)", fail, expected_fail,
                             fail_list(expected_fail)));
    end

    // Every partition returns to service within the specification's bound
    waited = 0;
    while (ready_seen !== '1 && waited < BIST_CYCLES_MAX) begin
      @(negedge core_clk);
      waited++;
    end
    for (int pipe = 0; pipe < NUM_PIPES; pipe++) begin
      if (!ready_seen[pipe]) begin
        report_error($sformatf("pipe %0d: desc_ready did not return after BIST", pipe));
      end else begin
        $display("MBIST pipe %0d: done %0d cycles and ready %0d cycles after bist_run rose", pipe,
                 done_edge[pipe] - run_edge[pipe], ready_edge[pipe] - run_edge[pipe]);
        if (ready_edge[pipe] - run_edge[pipe] > BIST_CYCLES_MAX) begin
          report_error($sformatf("pipe %0d: BIST took %0d cycles", pipe, ready_edge[pipe] - run_edge[pipe]));
        end
      end
    end
    if (desc_ready !== '1) begin
      report_error($sformatf("desc_ready is %b after BIST", desc_ready));
    end

    conclude("");
  end

endmodule
