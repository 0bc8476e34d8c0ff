# ------------------------------------------------------------------------------
# load.tcl  Views, constraints and databases between stages
# ------------------------------------------------------------------------------

proc flow_read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Constraints, wire values and cell bars are not kept in the database, so
# every stage reads them again.
proc flow_read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  source $::env(WIRE_RC_TCL)
  set_dont_use $::env(FLOW_DONT_USE)
  flow_hook constraints
}

proc flow_open {stage} {
  flow_read_views
  read_db $::env(FLOW_LEVEL_DIR)/$stage/$::env(FLOW_TOP).odb
  flow_read_constraints
}

# Stages after the clock tree repair hold at the fast corner and setup at the
# slow one, so they load both. The register files have one view, used at
# both, and a partition has a view for each corner.
proc flow_open_corners {stage} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_CELL_LIBS) $::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
  read_db $::env(FLOW_LEVEL_DIR)/$stage/$::env(FLOW_TOP).odb
  flow_read_constraints
}

proc flow_save {} {
  set stem $::env(FLOW_STAGE_DIR)/$::env(FLOW_TOP)
  write_db      $stem.odb
  write_def     $stem.def
  write_verilog $stem.v
}

# Optional tool-specific additions, sourced by name when the make include
# points at a folder of them.
proc flow_hook {name} {
  if {![info exists ::env(FLOW_HOOK_DIR)]} {
    return
  }
  set hook $::env(FLOW_HOOK_DIR)/$name.tcl
  if {[file exists $hook]} {
    puts "flow: hook $hook"
    uplevel #0 [list source $hook]
  }
}

proc flow_report {name args} {
  set file $::env(FLOW_STAGE_DIR)/reports/$name.rpt
  file mkdir [file dirname $file]
  uplevel 1 [concat $args [list > $file]]
}

proc flow_um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc flow_dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

proc flow_master_area {master} {
  expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}
}

proc flow_inst_area {inst} {
  flow_master_area [$inst getMaster]
}

# Standard cells by default, macros with -macros. Taps and fill are counted
# apart because the utilization target is set by the netlist alone.
proc flow_cell_area {{kind cells}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set is_macro [$master isBlock]
    set is_physical [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}]
    switch $kind {
      cells    { set counted [expr {!$is_macro && !$is_physical}] }
      macros   { set counted $is_macro }
      physical { set counted $is_physical }
    }
    if {$counted} {
      set area [expr {$area + [flow_inst_area $inst]}]
    }
  }
  return $area
}

proc flow_core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  expr {[flow_um [$core dx]] * [flow_um [$core dy]]}
}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# Exactly one macro of the given master whose instance name fits the pattern.
proc flow_find_macro {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find: '$pattern' matches [llength $found] macros, not one"
  }
  set inst [lindex $found 0]
  if {[[$inst getMaster] getName] ne $master_name} {
    error "find: [$inst getName] is a [[$inst getMaster] getName], not a $master_name"
  }
  return $inst
}

# ------------------------------------------------------------------------------
# Test modes
# ------------------------------------------------------------------------------

# Capture, shift and BIST constraints join mission mode as modes of their own,
# each timed at both corners, so that one repair covers every mode. Their SDC
# files lie beside the mission mode's. The first named mode replaces the
# session's default mode and drops its constraints, so mission mode is read
# again under its own name first and keeps the scenes slow and fast.
proc flow_add_modes {modes} {
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  read_sdc -mode func $::env(FLOW_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set sdc_dir [file dirname $::env(FLOW_SDC)]
  foreach mode $modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
    define_scene ${mode}_slow -mode $mode -liberty [concat $::env(SLOW_CELL_LIBS) $::env(MACRO_LIBS)]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_CELL_LIBS) $::env(FAST_MACRO_LIBS)]
    if {$tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  flow_hook constraints
}

proc flow_report_modes {stem modes} {
  set scenes {slow fast}
  foreach mode $modes {
    lappend scenes ${mode}_slow ${mode}_fast
  }
  foreach scene $scenes {
    flow_report ${stem}_$scene report_checks -scenes $scene -path_delay min_max -group_path_count 5 -format end
  }
}

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# Hold repair names its cells hold<N> in every stage, so their share of the
# cell area is read from the names.
proc flow_hold_share {} {
  set count 0
  set area  0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
      set area [expr {$area + [flow_inst_area $inst]}]
    }
  }
  set cell_area [flow_cell_area]
  set ::flow_hold_percent [expr {100.0 * $area / $cell_area}]
  set summary [format "hold buffers %d, %.1f um2 of %.1f um2 cell area, %.2f%%" \
                 $count $area $cell_area $::flow_hold_percent]
  puts "flow: $summary"
  set file [open $::env(FLOW_STAGE_DIR)/reports/hold_buffers.rpt w]
  puts $file $summary
  close $file
}

proc flow_check_hold_share {} {
  if {$::flow_hold_percent >= $::env(HOLD_AREA_LIMIT)} {
    error [format "hold buffers take %.2f%% of the cell area, over the limit of %s%%" \
             $::flow_hold_percent $::env(HOLD_AREA_LIMIT)]
  }
}

# ------------------------------------------------------------------------------
# Router faults
# ------------------------------------------------------------------------------

# The router's report lists one violation a record. A missing report counts
# as a failure, since the route did not finish.
proc flow_route_violations {report} {
  if {![file exists $report]} {
    error "route: no violation report $report"
  }
  set file [open $report]
  set count 0
  foreach line [split [read $file] \n] {
    if {[string match -nocase "*violation type*" $line]} {
      incr count
    }
  }
  close $file
  puts "flow: $count router violations in [file tail $report]"
  set ::flow_route_violations $count
  return $count
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# A buffer between a net and an output port, placed at the driver
proc flow_port_buffer {port master_name name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "port buffer: no cell $master_name"
  }
  set net [$port getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  $port disconnect
  set port_net [odb::dbNet_create $block ${name}_out]
  $port connect $port_net
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set iterm [$buffer findITerm [$mterm getName]]
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $net
    } else {
      $iterm connect $port_net
    }
  }
  if {$driver ne "NULL"} {
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  return $buffer
}
