// -----------------------------------------------------------------------------
// kt_tap_power_up.sv  TAP power-up state for tap_stopped_trst
// -----------------------------------------------------------------------------

// The controller wakes in Shift-DR with MBIST_CTRL selected, while its
// Test-Logic-Reset flag reads 1 and the run bit 0, and both stages of the
// TCK-side TRST synchronizer hold 1. The state is set at time 0, before the
// first edge of TCK. This reaches inside the design, so the four-state
// simulator runs it beside the bench and the sign-off bench list does not.
module kt_tap_power_up;

  import kurtatsch_pkg::*;

  localparam int SHIFT_DR = 4;

  initial begin
    if ($test$plusargs("test=tap_stopped_trst")) begin
      kurtatsch_tb.dut.u_tap.state                          = 16'(1) << SHIFT_DR;
      kurtatsch_tb.dut.u_tap.instruction                    = IR_MBIST_CTRL;
      kurtatsch_tb.dut.u_tap.reset_state                    = 1'b1;
      kurtatsch_tb.dut.u_tap.bist_run                       = 1'b0;
      kurtatsch_tb.dut.u_reset_tree.u_tap_sync.sync_stage0  = 1'b1;
      kurtatsch_tb.dut.u_reset_tree.u_tap_sync.sync_stage1  = 1'b1;
    end
  end

endmodule

bind kurtatsch_tb kt_tap_power_up u_tap_power_up ();
