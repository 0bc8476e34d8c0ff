# ------------------------------------------------------------------------------
# groute.tcl  Global routing and timing on its parasitics
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load.tcl

set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
flow_open_corners modes
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]
set modes $::env(FLOW_TEST_MODES)
flow_add_modes $modes

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(ROUTE_LAYERS_SIGNAL) -clock $::env(ROUTE_LAYERS_CLOCK)
foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $::env(FLOW_STAGE_DIR)/reports
global_route \
  -congestion_report_file $::env(FLOW_STAGE_DIR)/reports/congestion_before_repair.rpt \
  -allow_congestion

# ------------------------------------------------------------------------------
# Repair on routed wire lengths
# ------------------------------------------------------------------------------

# Long nets into the east macros came out slower on their routes than their
# placement estimate (-63 ps at the byte counter macro), so setup and hold are
# repaired again on global-route parasitics, in every mode. A level can
# leave out the repair of slews and loads there.
estimate_parasitics -global_routing
flow_report wns_before_repair report_worst_slack -max
flow_report tns_before_repair report_tns -max
flow_report hold_before_repair report_worst_slack -min
global_route -start_incremental
if {![info exists ::env(GROUTE_REPAIR_DESIGN)] || $::env(GROUTE_REPAIR_DESIGN)} {
  repair_design
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose

# A full route after the repair gives the guides and the overflow on record
global_route \
  -guide_file             $::env(FLOW_STAGE_DIR)/$::env(FLOW_TOP).guide \
  -congestion_report_file $::env(FLOW_STAGE_DIR)/reports/congestion.rpt \
  -allow_congestion

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
flow_report setup       report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout}
flow_report hold        report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout}
flow_report endpoints   report_checks -path_delay max -group_path_count 500 -sort_by_slack -slack_max 0 -format end
flow_report hold_ends   report_checks -path_delay min -group_path_count 500 -sort_by_slack -slack_max 0 -format end
flow_report wns         report_worst_slack -max
flow_report tns         report_tns -max
flow_report hold_wns    report_worst_slack -min
flow_report hold_tns    report_tns -min
flow_report skew        report_clock_skew -corner slow
flow_report hold_skew   report_clock_skew -hold -corner fast
flow_report latency     report_clock_latency -corner slow
flow_report limits      report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report utilization report_design_area
flow_report_modes scene $modes
flow_hold_share
flow_save
flow_check_hold_share
