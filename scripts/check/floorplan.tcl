# ------------------------------------------------------------------------------
# floorplan.tcl  Layout of one level against its layout targets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets of both levels
# ------------------------------------------------------------------------------

# Requirements, Targets (Vt mix)
set slvt_limit 0.28
set hold_limit 0.07

# Hold repair names its buffers hold<N> at every stage of the flow
set hold_pattern {^hold[0-9]+$}

set failures 0

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc result {ok name figure bound} {
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  puts [format "%-4s  %-15s %s (bound: %s)" $verdict $name $figure $bound]
  if {!$ok} {
    incr ::failures
  }
}

proc note {name figure} {
  puts [format "%-4s  %-15s %s" INFO $name $figure]
}

# The first few entries of a list, for a result line
proc sample {items} {
  if {$items eq {}} {
    return ""
  }
  return ", such as [join [lrange $items 0 2] {, }]"
}

proc um {dbu} {
  expr {double($dbu) / $::dbu}
}

proc dbu {um} {
  expr {round($um * $::dbu)}
}

proc width {box} {
  um [expr {[$box xMax] - [$box xMin]}]
}

proc height {box} {
  um [expr {[$box yMax] - [$box yMin]}]
}

proc box_area {box} {
  expr {[width $box] * [height $box]}
}

proc overlap {box left bottom right top} {
  expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

proc level_of {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  $layer getRoutingLevel
}

proc is_tap {master} {
  expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc is_fill {master} {
  expr {[$master getType] eq "CORE_SPACER"}
}

# Standard cells that carry logic, without taps, fill and decaps
proc is_logic {master} {
  expr {![$master isBlock] && ![is_tap $master] && ![is_fill $master]}
}

# Nearest die edge of a box
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
  lindex [lsort -stride 2 -index 1 -integer $distances] 0
}

proc port_name {bterm} {
  regsub {\[\d+\]$} [$bterm getName] {}
}

proc port_bit {bterm} {
  if {[regexp {\[(\d+)\]$} [$bterm getName] -> bit]} {
    return $bit
  }
  return 0
}

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return NULL
}

proc require_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    error "cannot read $variable = $::env($variable)"
  }
  return $::env($variable)
}

# Area of the standard cells in a gate-level netlist, from their LEF size
proc netlist_cell_area {file} {
  set area 0.0
  set count 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> name]} {
      continue
    }
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL" && ![$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr count
    }
  }
  close $handle
  if {$count == 0} {
    error "no standard cells found in $file"
  }
  return $area
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set status [catch {

  # ----------------------------------------------------------------------------
  # Design
  # ----------------------------------------------------------------------------

  foreach variable {TECH_LEF CHECK_DEF} {
    require_file $variable
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    if {![file readable $lef]} {
      error "cannot read $lef"
    }
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]
  set level [$block getName]
  puts "check: $level from $::env(CHECK_DEF)"

  set level_script [file join [file dirname [info script]] $level.tcl]
  if {![file readable $level_script]} {
    error "no targets for level $level"
  }

  set macros {}
  set cell_area 0.0
  set tap_area  0.0
  set fill_area 0.0
  set macro_area 0.0
  set cell_count 0
  set slvt_count 0
  set hold_count 0
  set hold_area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
    } elseif {[is_tap $master]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[is_fill $master]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
      if {[string match *_SL [$master getName]]} {
        incr slvt_count
      }
      if {[regexp $hold_pattern [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
      }
    }
  }
  set core_area [box_area $core]

  # ----------------------------------------------------------------------------
  # Level targets and checks
  # ----------------------------------------------------------------------------

  source $level_script

  # ----------------------------------------------------------------------------
  # Utilization
  # ----------------------------------------------------------------------------

  set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
  note areas [format "core %.1f um2 (%.2f x %.2f um), cells %.1f, taps %.1f, fill %.1f, macros %.1f um2" \
    $core_area [width $core] [height $core] $cell_area $tap_area $fill_area $macro_area]

  # The starting utilization is that of the synthesized netlist, from which
  # the floorplan sized the core. Scan flops, buffers and sizing come later.
  if {[info exists start_utilization]} {
    set netlist [require_file CHECK_NETLIST]
    set start [expr {([netlist_cell_area $netlist] + $macro_area) / $core_area}]
    result [expr {abs($start - $start_utilization) <= $utilization_rounding}] utilization \
      [format "%.1f%% at the start, %.1f%% now with taps" [expr {100 * $start}] [expr {100 * $utilization}]] \
      [format "%.0f%% at the start, within %.1f points" [expr {100 * $start_utilization}] [expr {100 * $utilization_rounding}]]
  } else {
    note utilization [format "%.1f%% of the core with taps and macros, no target at this level" [expr {100 * $utilization}]]
  }

  # ----------------------------------------------------------------------------
  # Vt mix and hold buffers
  # ----------------------------------------------------------------------------

  if {$cell_count == 0} {
    error "no standard cells in the layout"
  }
  set share [expr {double($slvt_count) / $cell_count}]
  result [expr {$share <= $slvt_limit}] slvt-share \
    [format "%d of %d cells, %.1f%%" $slvt_count $cell_count [expr {100 * $share}]] \
    [format "at most %.0f%% of cells" [expr {100 * $slvt_limit}]]

  set share [expr {$hold_area / $cell_area}]
  result [expr {$share < $hold_limit}] hold-buffers \
    [format "%d buffers, %.1f of %.1f um2, %.2f%%" $hold_count $hold_area $cell_area [expr {100 * $share}]] \
    [format "under %.0f%% of cell area" [expr {100 * $hold_limit}]]

  # ----------------------------------------------------------------------------
  # Pins
  # ----------------------------------------------------------------------------

  set side_of [dict create]
  set layer_of [dict create]
  foreach {side layer ports} $pin_table {
    foreach port $ports {
      dict set side_of $port $side
      dict set layer_of $port $layer
    }
  }

  set unplaced {}
  set unknown {}
  set wrong_side {}
  set wrong_layer {}
  set supply_wrong {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
            lappend supply_wrong "$name on [[$shape getTechLayer] getName]"
          }
        }
      }
      if {$box eq "NULL"} {
        lappend supply_wrong "$name without a pin"
      }
      continue
    }
    incr signal_pins
    if {$box eq "NULL"} {
      lappend unplaced $name
      continue
    }
    set port [port_name $bterm]
    if {![dict exists $side_of $port]} {
      lappend unknown $name
      continue
    }
    set side [edge_of $box]
    if {$side ne [dict get $side_of $port]} {
      lappend wrong_side "$name on the $side edge"
    }
    set layer [[$box getTechLayer] getName]
    if {$layer ne [dict get $layer_of $port]} {
      lappend wrong_layer "$name on $layer"
    }
  }
  result [expr {$unplaced eq {}}] pins-placed "[llength $unplaced] of $signal_pins signal ports without a pin[sample $unplaced]" \
    "every port placed"
  result [expr {$unknown eq {}}] pin-ports "[llength $unknown] ports not in the pin table[sample $unknown]" \
    "every port in the pin table"
  result [expr {$wrong_side eq {}}] pin-sides "[llength $wrong_side] pins off their edge[sample $wrong_side]" \
    "every pin on its planned edge"
  result [expr {$wrong_layer eq {}}] pin-layers "[llength $wrong_layer] pins off their layer[sample $wrong_layer]" \
    "every pin on its planned layer"
  result [expr {$supply_wrong eq {}}] supply-pins "[llength $supply_wrong] supply pin faults[sample $supply_wrong]" \
    "supply pins on $supply_pin_layer only"

  # ----------------------------------------------------------------------------
  # Routing layers
  # ----------------------------------------------------------------------------

  # The router's settings, which the placer's congestion estimate uses too
  set limit [level_of $top_layer]
  set settings {}
  set wrong_settings {}
  foreach variable {ROUTE_LAYERS_SIGNAL ROUTE_LAYERS_CLOCK} {
    if {![info exists ::env($variable)] || ![regexp {^(M\d+)-(M\d+)$} $::env($variable) -> bottom top]} {
      error "$variable does not give a layer range"
    }
    lappend settings "$variable $::env($variable)"
    if {[level_of $top] > $limit} {
      lappend wrong_settings $variable
    }
  }
  result [expr {$wrong_settings eq {}}] route-settings [join $settings ", "] "signal and clock layers up to $top_layer"

  # Signal and clock wires, once the level is routed
  set routed 0
  set highest 0
  set above {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set net_highest 0
    $decoder begin $wire
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$operation == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$operation == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        set layer [$decoder getLayer]
      }
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        set net_highest [expr {max($net_highest, [$layer getRoutingLevel])}]
      }
    }
    set highest [expr {max($highest, $net_highest)}]
    if {$net_highest > $limit} {
      lappend above [$net getName]
    }
  }
  if {$routed == 0} {
    result 1 signal-layers "no routed signal wires yet" "no signal wire above $top_layer"
  } else {
    result [expr {$above eq {}}] signal-layers "$routed nets routed up to M$highest, [llength $above] above $top_layer[sample $above]" \
      "no signal wire above $top_layer"
  }

  # Supply straps and rails. Via stacks leave small patches on the layers
  # between, which the DEF marks as DRC fill, so those do not count.
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} {
          continue
        }
        dict incr found [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -dictionary [dict keys $found]]
  result [expr {$layers eq [lsort -dictionary $supply_layers]}] supply-layers "supply wires on [join $layers {, }]" \
    "exactly [join $supply_layers {, }]"


  # Strap widths and pitches. A strap broken by a macro or partition counts
  # once, and the pitch is the most common step between straps of one net.
  set strap_faults {}
  set strap_figures {}
  foreach {layer_name strap_width strap_pitch} $strap_table {
    set widths [dict create]
    set centres [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE" || [[$shape getTechLayer] getName] ne $layer_name} {
            continue
          }
          if {[[$shape getTechLayer] getDirection] eq "VERTICAL"} {
            dict incr widths [expr {[$shape xMax] - [$shape xMin]}]
            dict set centres [$net getName] [expr {[$shape xMax] + [$shape xMin]}] 1
          } else {
            dict incr widths [expr {[$shape yMax] - [$shape yMin]}]
            dict set centres [$net getName] [expr {[$shape yMax] + [$shape yMin]}] 1
          }
        }
      }
    }
    set steps [dict create]
    dict for {net_name positions} $centres {
      set positions [lsort -integer [dict keys $positions]]
      for {set index 1} {$index < [llength $positions]} {incr index} {
        dict incr steps [expr {([lindex $positions $index] - [lindex $positions [expr {$index - 1}]]) / 2}]
      }
    }
    if {[dict size $widths] == 0 || [dict size $steps] == 0} {
      lappend strap_faults "no straps on $layer_name"
      continue
    }
    set step [lindex [lsort -integer -decreasing -stride 2 -index 1 $steps] 0]
    set found_widths [lmap width [dict keys $widths] {format %.3f [um $width]}]
    lappend strap_figures [format "%s %s at %.3f" $layer_name [join $found_widths /] [um $step]]
    if {[dict keys $widths] ne [list [dbu $strap_width]] || $step != [dbu $strap_pitch]} {
      lappend strap_faults $layer_name
    }
  }
  result [expr {$strap_faults eq {}}] grid-straps "[join $strap_figures {, }] um[sample $strap_faults]" \
    [join [lmap {layer_name strap_width strap_pitch} $strap_table {format "%s %s at %s" $layer_name $strap_width $strap_pitch}] ", "]

} message]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$status} {
  puts "FAIL  cannot-run      $message"
  exit 1
}
if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
exit 0
