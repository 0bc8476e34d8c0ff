// -----------------------------------------------------------------------------
// kt_top_tap.svh  TAP driver and MBIST access
// -----------------------------------------------------------------------------

  // The TAP obeys TMS from the third rising TCK edge after tap_trst_n rises
  localparam int TAP_SYNC_STAGES = 2;

  bit     tdo_checked;
  longint tap_update_edge;

  // TAP state as the bench expects it, behind the same two-stage TRST
  // synchronizer
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  bit         tap_state_known;
  bit         trst_sync [2];
  int         tms_high_run;
  int         tdo_samples;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // TDO set at the falling edge belongs to the state before this rising edge
  always @(posedge tap_tck) begin
    bit reset_now;
    if (tdo_checked && tap_state_known && tap_state != SHIFT_DR && tap_state != SHIFT_IR) begin
      tdo_samples++;
      if (tap_tdo !== 1'b0)
        report_error($sformatf("tap_tdo %b outside Shift-DR and Shift-IR, in %s", tap_tdo,
                               tap_state.name()));
    end
    reset_now    = !trst_sync[1];
    trst_sync[1] = trst_sync[0];
    trst_sync[0] = tap_trst_n;
    tms_high_run = tap_tms ? tms_high_run + 1 : 0;
    if (reset_now || tms_high_run >= 5) begin
      tap_state       = TEST_LOGIC_RESET;
      tap_state_known = 1;
    end else begin
      tap_state = tap_next(tap_state, tap_tms);
    end
  end

  function automatic void expect_tap_state(tap_state_t state, string where);
    if (!tap_state_known || tap_state != state)
      report_error($sformatf("%s: TAP expected in %s", where, state.name()));
  endfunction

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    if (tdo_checked && $isunknown(tap_tdo))
      report_error("tap_tdo unknown while shifting");
  endtask

  task automatic tap_move(input bit tms, input int count);
    bit tdo;
    repeat (count)
      tap_step(tms, 1'b0, tdo);
  endtask

  // TDO may only change on the falling edge of TCK
  always @(posedge tap_tck) begin
    logic responses_before;
    responses_before = tap_tdo;
    #1ns;
    if (tdo_checked && tap_trst_n === 1'b1 && tap_tdo !== responses_before)
      report_error("tap_tdo changed after a rising edge of tap_tck");
  end

  // Run-Test/Idle to Shift-IR, four bits, back to Run-Test/Idle
  task automatic tap_instruction(input logic [IR_BITS-1:0] code);
    logic [IR_BITS-1:0] captured;
    bit                 tdo;
    #1ns;
    expect_tap_state(RUN_TEST_IDLE, "instruction scan");
    tap_move(1'b1, 2);
    tap_move(1'b0, 2);
    for (int i = 0; i < IR_BITS; i++) begin
      tap_step(i == IR_BITS - 1, code[i], tdo);
      captured[i] = tdo;
    end
    tap_move(1'b1, 1);
    tap_move(1'b0, 1);
    if (captured !== IR_CAPTURE)
      report_error($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  // Run-Test/Idle to Shift-DR and length bits, then Update-DR and back to
  // Run-Test/Idle, or stop in Exit1-DR
  task automatic tap_data(input logic [63:0] data_in, input int length, output logic [63:0] data_out,
                          input bit stop_in_exit = 0);
    bit tdo;
    data_out = '0;
    #1ns;
    expect_tap_state(RUN_TEST_IDLE, "data scan");
    tap_move(1'b1, 1);
    tap_move(1'b0, 2);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    if (stop_in_exit)
      return;
    tap_move(1'b1, 1);
    tap_update_edge = cycle;
    tap_move(1'b0, 1);
  endtask

  // TRST is sampled on TCK, so it is held for whole TCK cycles
  task automatic tap_trst(input int cycles);
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    tap_tms    = 1'b1;
    repeat (cycles)
      @(negedge tap_tck);
    tap_trst_n = 1'b1;
  endtask

  task automatic tap_expect_idcode();
    logic [63:0] data;
    tap_data('0, 32, data);
    if (data[31:0] !== IDCODE_VALUE)
      report_error($sformatf("IDCODE reads %h, expected %h", data[31:0], IDCODE_VALUE));
  endtask

  // BYPASS is one bit long and captures 0
  task automatic tap_expect_bypass(input logic [IR_BITS-1:0] code);
    logic [63:0] pattern;
    logic [63:0] data;
    tap_instruction(code);
    pattern = {random32(), random32()};
    tap_data(pattern, 24, data);
    if (data[23:0] !== {pattern[22:0], 1'b0})
      report_error($sformatf("instruction %b: shifted %h, expected %h as BYPASS", code, data[23:0],
                             {pattern[22:0], 1'b0}));
  endtask

  task automatic read_bist_status(output logic [BIST_STATUS_BITS-1:0] status);
    logic [63:0] data;
    tap_data('0, BIST_STATUS_BITS, data);
    status = data[BIST_STATUS_BITS-1:0];
  endtask

  // Writes the run bit; a 1 starts BIST in every partition once armed.
  // Capture-DR loads the run bit as it was.
  task automatic write_bist_run(input bit run, input bit previous);
    logic [63:0] data;
    tap_instruction(IR_MBIST_CTRL);
    tap_data({63'b0, run}, 1, data);
    if (data[0] !== previous)
      report_error($sformatf("MBIST_CTRL captured run bit %b, expected %b", data[0], previous));
  endtask
