# ------------------------------------------------------------------------------
# cts.tcl  Clock trees, scan enable tree and timing repair
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load.tcl

set_thread_count $::env(FLOW_THREADS)
flow_open_corners place
set_routing_layers -signal $::env(ROUTE_LAYERS_SIGNAL) -clock $::env(ROUTE_LAYERS_CLOCK)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The macros' clock pins are taken off their gates while the trees are built
# and put back after. Left on, the builder gives them a macro tree of their
# own, which clocks them well before the registers and costs hold buffers.
# Their gates are upsized, because the RTL's ICGx1 gave 390 ps of slew into
# the macro pin at the slow corner and clocked the macro 240 ps late.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $::env(CTS_MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach driver [$net getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
        replace_cell [$gate getName] $::env(CTS_MACRO_GATE_CELL)
      }
    }
    lappend macro_clock_pins $iterm $net
    $iterm disconnect
  }
}
puts "flow: [expr {[llength $macro_clock_pins] / 2}] macro clock pins held off the tree"

set cts_options {}
flow_hook cts
if {[info exists ::env(CTS_TRUNK_SCRIPT)] && $::env(CTS_TRUNK_SCRIPT) ne ""} {
  source $::env(CTS_TRUNK_SCRIPT)
}

clock_tree_synthesis \
  -root_buf                     $::env(CTS_ROOT_BUFFER) \
  -buf_list                     $::env(CTS_BUFFERS) \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  {*}$cts_options

foreach {iterm net} $macro_clock_pins {
  $iterm connect $net
}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
flow_read_constraints
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]

# A level with a trunk evens out its taps once their trees stand
if {[info exists ::env(CTS_BALANCE_SCRIPT)] && $::env(CTS_BALANCE_SCRIPT) ne ""} {
  source $::env(CTS_BALANCE_SCRIPT)
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

set_max_fanout $::env(SCAN_ENABLE_FANOUT) [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement
repair_design
detailed_placement

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
flow_report setup       report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout}
flow_report hold        report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout}
flow_report endpoints   report_checks -path_delay max -corner slow -group_path_count 500 -sort_by_slack -slack_max 0 -format end
flow_report wns         report_worst_slack -max
flow_report tns         report_tns -max
flow_report hold_wns    report_worst_slack -min
flow_report hold_tns    report_tns -min
flow_report skew        report_clock_skew -corner slow
flow_report hold_skew   report_clock_skew -hold -corner fast
flow_report latency     report_clock_latency -corner slow
flow_report limits      report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report utilization report_design_area
flow_hold_share
flow_save
flow_check_hold_share
