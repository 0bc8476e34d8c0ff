# ------------------------------------------------------------------------------
# floorplan.tcl  Placed partition against floorplan and scan targets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set pin_sides {
  north {core_clk core_rst_n ring_clk ring_rst_n test_mode scan_en scan_in scan_out
         desc_valid desc_data desc_ready bist_run bist_done bist_fail}
  south {dec_valid dec_data occ_valid occ_data}
  west  {ring_in_valid ring_in_data}
  east  {ring_out_valid ring_out_data}
}
set pin_layers       {north M5 south M5 west M4 east M4}
set supply_layer     M6
set top_layer        M6
set chain_count      $::env(SCAN_CHAINS)
set chain_spread     0.02
set chain_longest    1000
set tap_reach        30.0
set utilization_low  [expr {$::env(CORE_UTILIZATION) - 0.01}]
set utilization_high 0.75
set hold_room_fill   0.25

set failures 0

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr ::failures
  }
}

# The first few names of a list, for a result line
proc sample {names} {
  if {$names eq {}} {
    return ""
  }
  return ", such as [join [lrange $names 0 2] {, }]"
}

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "unknown layer $name"
  }
  return $number
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc overlap {box left bottom right top} {
  expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}

proc run_checks {} {
  global pin_sides pin_layers supply_layer top_layer chain_count chain_spread chain_longest
  global tap_reach utilization_low utilization_high hold_room_fill

  foreach file [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) $::env(CHECK_DEF) $::env(CHECK_CHAINS)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set die   [$block getDieArea]

  # ----------------------------------------------------------------------------
  # Utilization
  # ----------------------------------------------------------------------------

  set cell_area  0.0
  set macro_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {![is_physical $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  result [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] utilization \
    [format "%.1f%% of %.0f um2 (%.1f x %.1f um), allowed %.0f%% to %.0f%%" [expr {100 * $utilization}] $core_area \
      [um [$core dx]] [um [$core dy]] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]

  set aspect [expr {double([$core dy]) / [$core dx]}]
  result [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.03}] aspect \
    [format "height over width %.3f, planned %.2f" $aspect $::env(CORE_ASPECT)]

  # ----------------------------------------------------------------------------
  # Macros
  # ----------------------------------------------------------------------------

  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set places [list \
    $::env(MACRO_WINDOW_WEST)  fakeregfile_128x64 west MY north \
    $::env(MACRO_WINDOW_EAST)  fakeregfile_128x64 east R0 north \
    $::env(MACRO_COUNTER_WEST) fakeregfile_32x46  west MY south \
    $::env(MACRO_COUNTER_EAST) fakeregfile_32x46  east R0 south]
  result [expr {[llength $macros] == 4}] macros "[llength $macros] macros, 4 planned"
  foreach {pattern master_name side orientation half} $places {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
      result 0 macro "'$pattern' names [llength $found] macros"
      continue
    }
    set inst [$block findInst [lindex $found 0]]
    set box  [$inst getBBox]
    set flush [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set in_half [expr {$half eq "north" ? $centre > $core_middle : $centre < $core_middle}]
    set ok [expr {[[$inst getMaster] getName] eq $master_name && [$inst getOrient] eq $orientation && $flush && $in_half}]
    result $ok macro [format "%s %s %s (planned %s %s on the %s edge, %s half), flush %s" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] $master_name $orientation $side $half [expr {$flush ? "yes" : "no"}]]
  }

  # ----------------------------------------------------------------------------
  # Keep-outs
  # ----------------------------------------------------------------------------

  # No cell in a macro's halo, and the soft strips in front of the pins
  # still mostly free for hold buffers
  set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set in_halo 0
  set strips {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend strips [$blockage getBBox]
    }
  }
  set strip_area 0.0
  set strip_used 0.0
  foreach strip $strips {
    set strip_area [expr {$strip_area + [um [$strip getDX]] * [um [$strip getDY]]}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[overlap $box [expr {[$macro_box xMin] - $halo}] [expr {[$macro_box yMin] - $halo}] \
                         [expr {[$macro_box xMax] + $halo}] [expr {[$macro_box yMax] + $halo}]]} {
        incr in_halo
      }
    }
    foreach strip $strips {
      if {[overlap $box [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]]} {
        set strip_used [expr {$strip_used + [um [$box getDX]] * [um [$box getDY]]}]
      }
    }
  }
  result [expr {$in_halo == 0}] halo "$in_halo cells within $::env(MACRO_HALO) um of a macro"
  set fill [expr {$strip_area > 0 ? $strip_used / $strip_area : 1.0}]
  result [expr {[llength $strips] == 4 && $fill <= $hold_room_fill}] hold-room \
    [format "%d strips of %.1f um2, %.0f%% taken, at most %.0f%%" [llength $strips] $strip_area \
      [expr {100 * $fill}] [expr {100 * $hold_room_fill}]]

  # ----------------------------------------------------------------------------
  # Taps
  # ----------------------------------------------------------------------------

  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set reach [expr {$tap_reach * [$block getDbUnitsPerMicron]}]
  set far 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest inf
    if {[dict exists $taps [$box yMin]]} {
      foreach tap_x [dict get $taps [$box yMin]] {
        set nearest [expr {min($nearest, abs($tap_x - $x))}]
      }
    }
    if {$nearest > $reach} {
      incr far
    }
  }
  result [expr {$far == 0}] taps "$far cells farther than $tap_reach um from a tap in their row"

  # ----------------------------------------------------------------------------
  # Pins and layers
  # ----------------------------------------------------------------------------

  set wrong_side {}
  set wrong_layer {}
  set supply_wrong {}
  set unplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set base [regsub {\[\d+\]$} $name {}]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes $box
      }
    }
    if {$shapes eq {}} {
      lappend unplaced $name
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach box $shapes {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          lappend supply_wrong $name
        }
      }
      continue
    }
    set expected {}
    dict for {side names} $pin_sides {
      if {$base in $names} {
        set expected $side
      }
    }
    set box [lindex $shapes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [dict create \
      north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
      west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$side ne $expected} {
      lappend wrong_side "$name ($side, planned [expr {$expected eq {} ? "none" : $expected}])"
    }
    set layer [[$box getTechLayer] getName]
    if {$expected ne {} && $layer ne [dict get $pin_layers $expected]} {
      lappend wrong_layer "$name ($layer)"
    }
  }
  result [expr {$unplaced eq {}}] pins-placed "[llength $unplaced] ports without a pin[sample $unplaced]"
  result [expr {$wrong_side eq {}}] pin-sides "[llength $wrong_side] pins off their edge[sample $wrong_side]"
  result [expr {$wrong_layer eq {}}] pin-layers "[llength $wrong_layer] pins off their layer[sample $wrong_layer]"
  result [expr {$supply_wrong eq {}}] supply-pins "[llength [lsort -unique $supply_wrong]] supply ports with shapes off $supply_layer"

  # Routing layers of the flow's settings and of the supply grid
  set highest 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          set highest [expr {max($highest, [layer_number [$layer getName]])}]
        }
      }
    }
  }
  set limit [layer_number $top_layer]
  set signal_top [layer_number [lindex [split $::env(ROUTE_LAYERS_SIGNAL) -] 1]]
  set clock_top  [layer_number [lindex [split $::env(ROUTE_LAYERS_CLOCK) -] 1]]
  result [expr {$signal_top <= $limit && $clock_top <= $limit}] route-layers \
    "signals $::env(ROUTE_LAYERS_SIGNAL), clocks $::env(ROUTE_LAYERS_CLOCK), highest allowed $top_layer"
  result [expr {$highest == $limit}] grid-layers "supply grid up to M$highest, planned $top_layer"

  # ----------------------------------------------------------------------------
  # Scan chains
  # ----------------------------------------------------------------------------

  # Scan enable reaches every scan flop, through its buffer tree
  set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
  set enable_nets {}
  if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
    set enable_nets [buffered_nets [$enable_port getNet]]
  }
  set scan_flops [dict create]
  set unswapped 0
  set unenabled {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm SI] ne "NULL"} {
      dict set scan_flops [$inst getName] 0
      if {[[$inst findITerm SE] getNet] ni $enable_nets} {
        lappend unenabled [$inst getName]
      }
    } elseif {[string match DFF* [$master getName]]} {
      incr unswapped
    }
  }
  result [expr {$unswapped == 0}] scan-flops "[dict size $scan_flops] scan flops, $unswapped plain flops"
  result [expr {$unenabled eq {}}] scan-enable \
    "[llength $unenabled] scan flops not on $::env(SCAN_ENABLE)[sample $unenabled]"

  set lengths {}
  set chain_faults {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend chain_faults "chain $chain has no input"
      lappend lengths 0
      continue
    }
    set net [$port getNet]
    set length 0
    set previous {}
    set latched 0
    set last_flop {}
    while 1 {
      set next [scan_sinks $net $scan_flops]
      if {[llength $next] > 1} {
        lappend chain_faults "chain $chain forks at [$net getName]"
        break
      }
      if {$next eq {}} {
        set out [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
        if {$out eq "NULL" || [$out getNet] ni [buffered_nets $net]} {
          lappend chain_faults "chain $chain ends at [$net getName], not at its output"
        } elseif {!$latched} {
          lappend chain_faults "chain $chain leaves the partition without a lockup latch"
        }
        break
      }
      set inst [lindex $next 0]
      if {[is_lockup $inst]} {
        set latched 1
        set net [[$inst findITerm Q] getNet]
      } else {
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$previous ne {} && $root ne $previous && !$latched} {
          lappend chain_faults "chain $chain crosses from $previous to $root at [$inst getName] without a lockup latch"
        }
        if {[dict get $scan_flops [$inst getName]] != 0} {
          lappend chain_faults "[$inst getName] is in two chains"
          break
        }
        dict set scan_flops [$inst getName] 1
        set previous $root
        set latched 0
        set last_flop [$inst getName]
        incr length
        set net [[$inst findITerm QN] getNet]
      }
      if {$net eq "NULL"} {
        lappend chain_faults "chain $chain is open after [$inst getName]"
        break
      }
    }
    foreach pattern $::env(SCAN_NO_END) {
      if {$last_flop ne {} && [string match $pattern $last_flop]} {
        lappend chain_faults "chain $chain ends on $last_flop"
      }
    }
    lappend lengths $length
  }
  set missing [llength [lmap {name seen} $scan_flops {if {$seen} continue; set name}]]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  result [expr {$chain_faults eq {} && $missing == 0}] chains \
    "[llength $lengths] chains, [llength $chain_faults] faults[sample $chain_faults], $missing flops in no chain"
  result [expr {$longest > 0 && ($longest - $shortest) <= $chain_spread * $longest && $longest <= $chain_longest}] chain-lengths \
    "$shortest to $longest flops, within [expr {round(100 * $chain_spread)}]% and at most $chain_longest"
}

# Scan inputs and lockup latches that a net reaches, also through the
# buffers and inverters that repair puts on long nets
proc scan_sinks {net scan_flops} {
  set sinks {}
  foreach net [buffered_nets $net] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [dict exists $scan_flops [$inst getName]]) ||
          ($pin eq "D" && [is_lockup $inst])} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# Repair may resize a lockup latch, so any size of its cell counts
proc is_lockup {inst} {
  set family [regsub {x[0-9p]+_.*$} $::env(SCAN_LOCKUP_CELL) {}]
  regexp "^${family}x" [[$inst getMaster] getName]
}

# A net and the nets behind its buffers and inverters
proc buffered_nets {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The tree of a flop is named by the port or cell that roots its clock,
# through buffers, inverters and clock gates.
proc clock_root {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return "port [join [lmap port [$net getBTerms] {$port getName}]]"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} {
      return "cell [$driver getName]"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[catch run_checks message]} {
  puts "FAIL  check          cannot run: $message"
  exit 1
}
if {$failures > 0} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
exit 0
