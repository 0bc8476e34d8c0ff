# ------------------------------------------------------------------------------
# groute.tcl  Global routing and timing on its parasitics
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load.tcl

set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
flow_open_corners cts
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]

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
# repaired again on global-route parasitics.
estimate_parasitics -global_routing
flow_report wns_before_repair report_worst_slack -max
flow_report tns_before_repair report_tns -max
flow_report hold_before_repair report_worst_slack -min
global_route -start_incremental
repair_design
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

# Repair names its hold cells hold<N>, in this stage and the clock tree stage
set hold_count 0
set hold_area  0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [flow_inst_area $inst]}]
  }
}
set cell_area  [flow_cell_area]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set summary    [format "hold buffers %d, %.1f um2 of %.1f um2 cell area, %.2f%%" \
                  $hold_count $hold_area $cell_area $hold_share]
puts "flow: $summary"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
flow_report setup       report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout}
flow_report hold        report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout}
flow_report endpoints   report_checks -path_delay max -corner slow -group_path_count 500 -sort_by_slack -slack_max 0 -format end
flow_report hold_ends   report_checks -path_delay min -corner fast -group_path_count 500 -sort_by_slack -slack_max 0 -format end
flow_report wns         report_worst_slack -max
flow_report tns         report_tns -max
flow_report hold_wns    report_worst_slack -min
flow_report hold_tns    report_tns -min
flow_report skew        report_clock_skew -corner slow
flow_report hold_skew   report_clock_skew -hold -corner fast
flow_report latency     report_clock_latency -corner slow
flow_report limits      report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report utilization report_design_area
set file [open $::env(FLOW_STAGE_DIR)/reports/hold_buffers.rpt w]
puts $file $summary
close $file
flow_save

if {$hold_share >= $::env(HOLD_AREA_LIMIT)} {
  error [format "hold buffers take %.2f%% of the cell area, over the limit of %s%%" $hold_share $::env(HOLD_AREA_LIMIT)]
}
