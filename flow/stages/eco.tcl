# ------------------------------------------------------------------------------
# eco.tcl  Timing repair on extracted wires, with incremental routing
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load.tcl

set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
flow_open_corners droute
set_propagated_clock [all_clocks]
set modes $::env(FLOW_TEST_MODES)
flow_add_modes $modes
set_routing_layers -signal $::env(ROUTE_LAYERS_SIGNAL) -clock $::env(ROUTE_LAYERS_CLOCK)
lassign [split $::env(ROUTE_LAYERS_SIGNAL) -] bottom_layer top_layer
file mkdir $::env(FLOW_STAGE_DIR)/reports

proc eco_extract {name} {
  set spef $::env(FLOW_STAGE_DIR)/$::env(FLOW_TOP)_$name.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  puts [format "flow: %s setup %.1f ps, hold %.1f ps over every mode" $name \
          [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  flow_report_modes ${name}_scene $::modes
  list $setup $hold
}

# ------------------------------------------------------------------------------
# Timing on the routed wires
# ------------------------------------------------------------------------------

lassign [eco_extract routed] setup hold

# ------------------------------------------------------------------------------
# Rounds of repair
# ------------------------------------------------------------------------------

# Each round sizes cells and adds hold buffers on extracted parasitics, then
# routes again only the nets whose pins were touched. Untouched cells are
# locked so that legalization moves only the new and resized ones.
set round 0
while {($setup < 0 || $hold < $::env(ECO_HOLD_FLOOR) * 1e-12) && $round < $::env(ECO_ROUNDS)} {
  incr round
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -hold  -hold_margin  $::env(ECO_HOLD_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: ECO round $round routes [dict size $touched] nets again"
  global_route -end_incremental

  detailed_route \
    -output_drc           $::env(FLOW_STAGE_DIR)/reports/drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose              1
  lassign [eco_extract round$round] setup hold
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

if {$round == 0} {
  file copy -force $::env(FLOW_LEVEL_DIR)/droute/reports/drc.rpt $::env(FLOW_STAGE_DIR)/reports/drc.rpt
}
flow_route_violations $::env(FLOW_STAGE_DIR)/reports/drc.rpt
check_antennas -report_file $::env(FLOW_STAGE_DIR)/reports/antennas.rpt
flow_report setup       report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout}
flow_report hold        report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout}
flow_report endpoints   report_checks -path_delay max -group_path_count 500 -sort_by_slack -slack_max 0 -format end
flow_report hold_ends   report_checks -path_delay min -group_path_count 500 -sort_by_slack -slack_max 0 -format end
flow_report wns         report_worst_slack -max
flow_report hold_wns    report_worst_slack -min
flow_report limits      report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report utilization report_design_area
flow_hold_share
flow_save
flow_check_hold_share
