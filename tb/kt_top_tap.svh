// -----------------------------------------------------------------------------
// kt_top_tap.svh  TAP driver and MBIST access
// -----------------------------------------------------------------------------

  // The TAP obeys TMS from the third rising TCK edge after tap_trst_n rises
  localparam int TAP_SYNC_STAGES = 2;

  bit     tdo_checked;
  longint tap_update_edge;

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

  // Writes the run bit; a 1 starts BIST in every partition once armed
  task automatic write_bist_run(input bit run);
    logic [63:0] data;
    tap_instruction(IR_MBIST_CTRL);
    tap_data({63'b0, run}, 1, data);
  endtask
