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

  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        dict set locked $name 1
      }
    }
  }
  detailed_placement
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $locked [$inst getName]]} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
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
# Finishing rounds
# ------------------------------------------------------------------------------

# Slews that the rounds left over the limit are repaired, and the cell of a
# faulty net nearest to each router violation moves by two sites, since
# routing the net again from the same pin gave the same end-of-line fault.
# A cell that the router names beside the net moves too, because the fault
# can lie against its own pin shapes. The nets of all of them are routed
# again.
if {$round == 0} {
  file copy -force $::env(FLOW_LEVEL_DIR)/droute/reports/drc.rpt $::env(FLOW_STAGE_DIR)/reports/drc.rpt
}

# Faulty nets, the cells named with them and the middle of each violation,
# in database units
proc eco_violations {report} {
  set file [open $report]
  set found {}
  set nets {}
  set insts {}
  foreach line [split [read $file] \n] {
    if {[string match "*srcs:*" $line]} {
      set nets  [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
      set insts [lmap {match name} [regexp -all -inline {inst:(\S+)} $line] {set name}]
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line match x1 y1 x2 y2]} {
      lappend found [list $nets $insts [flow_dbu [expr {($x1 + $x2) / 2}]] [flow_dbu [expr {($y1 + $y2) / 2}]]]
    }
  }
  close $file
  return $found
}

proc eco_nearest_cell {net x y} {
  set best NULL
  set best_distance 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]

# buffer_ports leaves clock ports alone. A clock port that also reaches
# logic as data gets a buffer in front of those loads here, on the routed
# layout, so that the rest of the layout stays as placed. Its clock
# multiplexer stays on the pin. The first finishing round places the
# buffer and routes its nets.
set port_buffers {}
if {[info exists ::env(ECO_DATA_PORTS)]} {
  foreach entry $::env(ECO_DATA_PORTS) {
    lassign [split $entry =] port_name mux_name
    set mux [$block findInst $mux_name]
    set net [$block findNet $port_name]
    if {$mux eq "NULL" || $net eq "NULL"} {
      error "eco: no port $port_name or no clock multiplexer $mux_name"
    }
    set loads {}
    set load_terms {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $mux} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend load_terms $iterm
      }
    }
    if {![llength $loads]} {
      error "eco: $port_name has no load besides its clock multiplexer"
    }
    insert_buffer -buffer_cell $::env(ECO_DATA_PORT_BUFFER) -load_pins $loads \
      -buffer_name ${port_name}_data_buffer -net_name ${port_name}_data
    set buffer NULL
    foreach iterm [[[lindex $load_terms 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $::env(ECO_DATA_PORT_BUFFER)} {
      error "eco: no buffer in front of the data loads of $port_name"
    }
    lappend port_buffers [$buffer getName]
    puts "flow: [$buffer getName] buffers [llength $loads] data loads of $port_name"
  }
}

set finish 0
while {$finish < $::env(ECO_FINISH_ROUNDS)} {
  set report     $::env(FLOW_STAGE_DIR)/reports/drc.rpt
  flow_route_violations $report
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # Case analysis leaves the nets behind a static port without a slew, while
  # sign-off judges their slew, so the ports are freed for this repair.
  set static_ports {}
  if {[info exists ::env(ECO_STATIC_PORTS)]} {
    set static_ports [string map {= " "} $::env(ECO_STATIC_PORTS)]
  }
  foreach {port value} $static_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  foreach {port value} $static_ports {
    set_case_analysis $value [get_ports $port]
  }

  set moved {}
  if {$finish == 0} {
    set moved $port_buffers
  }
  set faulty {}
  foreach violation [eco_violations $report] {
    lassign $violation names inst_names x y
    foreach inst_name $inst_names {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no cell $inst_name of the router's report"
      }
      if {[$inst getName] in $moved || [[$inst getMaster] getType] ne "CORE"
          || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation [expr {$inst_x + 2 * [$site getWidth]}] $inst_y
      lappend moved [$inst getName]
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: no net $name of the router's report"
      }
      dict set faulty $name $net
      set inst [eco_nearest_cell $net $x $y]
      if {$inst eq "NULL" || [$inst getName] in $moved} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      $inst setLocation [expr {$inst_x + 2 * [$site getWidth]}] $inst_y
      lappend moved [$inst getName]
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && $name ni $moved
        && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set locked $name 1
    }
  }
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {[dict exists $locked [$inst getName]]} {
      $inst setPlacementStatus PLACED
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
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
  dict for {name net} $faulty {
    dict set touched $name $net
  }
  if {![dict size $touched]} {
    break
  }
  incr finish
  puts "flow: finishing round $finish moves [llength $moved] cells and routes [dict size $touched] nets again"
  global_route -start_incremental
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route \
    -output_drc           $::env(FLOW_STAGE_DIR)/reports/drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose              1
  lassign [eco_extract finish$finish] setup hold
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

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
