# ------------------------------------------------------------------------------
# modes.tcl  Setup and hold repair in every test mode
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load.tcl

set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Capture mode alone
# ------------------------------------------------------------------------------

# In capture mode the test multiplexers clock the ring logic from core_clk,
# so logic sized for the 4 ns ring clock has to meet 833 ps. Setup repair
# with every mode loaded makes no headway on it, because each move is weighed
# against the hold slack of all modes. It is sized here with capture mode as
# the only mode first.
set mission_sdc $::env(FLOW_SDC)
if {"capture" in $::env(FLOW_TEST_MODES)} {
  set ::env(FLOW_SDC) [file dirname $mission_sdc]/capture.sdc
}
flow_open_corners cts
set_routing_layers -signal $::env(ROUTE_LAYERS_SIGNAL) -clock $::env(ROUTE_LAYERS_CLOCK)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]

if {"capture" in $::env(FLOW_TEST_MODES)} {
  estimate_parasitics -placement
  flow_report capture_wns_before report_worst_slack -max
  flow_report capture_tns_before report_tns -max
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  detailed_placement
}

# ------------------------------------------------------------------------------
# Every mode
# ------------------------------------------------------------------------------

set ::env(FLOW_SDC) $mission_sdc
set modes $::env(FLOW_TEST_MODES)
flow_add_modes $modes

estimate_parasitics -placement
flow_report wns_before report_worst_slack -max
flow_report hold_before report_worst_slack -min

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Hold cells stand at the driver, so a long wire behind one, as to a
# partition's scan input, is driven by a delay cell
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
flow_report setup       report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout}
flow_report hold        report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout}
flow_report wns         report_worst_slack -max
flow_report tns         report_tns -max
flow_report hold_wns    report_worst_slack -min
flow_report hold_tns    report_tns -min
flow_report limits      report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report utilization report_design_area
flow_report_modes scene $modes
flow_hold_share
flow_save
flow_check_hold_share
