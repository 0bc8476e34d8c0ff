# ------------------------------------------------------------------------------
# trunk.tcl  Balanced core clock trunk along the strip
# ------------------------------------------------------------------------------

# The tree builder, left to the whole strip, padded every branch to its
# slowest one and reached 700 ps of skew. The core clock is therefore carried
# from its pin by a balanced binary trunk to TRUNK_TAPS taps along the spine,
# and the builder only grows the local trees below the taps and the clock
# test multiplexers. Each partition's clock pin hangs on the trunk level
# above the taps, and a chain of delay cells at each tap makes up for the
# partition's own tree, which is longer than a tap's.

set block  [ord::get_db_block]
set core   [$block getCoreArea]

# The spine fences served placement. Left exclusive, they push every clock
# and repair cell out of the spine, away from the registers that it serves.
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}
set port   [$block findBTerm $::env(TRUNK_CLOCK)]
set source [$port getNet]

proc trunk_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "trunk: no cell $name"
  }
  return $master
}

# Trunk cells are fixed where they are put, on the site grid and clear of
# each other, and the registers are legalized around them. Left to the
# legalizer, a delay cell in the full spine went 100 um away from its tap.
proc trunk_buffer {name master_name input_net x y} {
  set block  [ord::get_db_block]
  set master [trunk_master $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $input_net
    } else {
      [$inst findITerm [$mterm getName]] connect $output
    }
  }

  set core  [$block getCoreArea]
  set row   [[lindex [$block getRows] 0] getSite]
  set pitch [$row getWidth]
  set rows  [$row getHeight]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $rows) * $rows}]
  set left  [expr {[$core xMin] + (($x - [$master getWidth] / 2 - [$core xMin]) / $pitch) * $pitch}]
  while {1} {
    set right [expr {$left + [$master getWidth]}]
    set clear 1
    foreach {used_y used_left used_right} $::trunk_used {
      if {$used_y == $row_y && $left < $used_right + $pitch && $right + $pitch > $used_left} {
        set clear 0
        set left [expr {$used_right + $pitch}]
        break
      }
    }
    if {$clear} {
      break
    }
  }
  lappend ::trunk_used $row_y $left $right
  $inst setLocation $left $row_y
  if {(($row_y - [$core yMin]) / $rows) % 2} {
    $inst setOrient MX
  }
  $inst setPlacementStatus FIRM
  lappend ::trunk_cells $inst
  return $output
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set partition_pins {}
set register_pins  {}
foreach iterm [$source getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $partition_pins $register_pins] {
  $iterm disconnect
}
puts "trunk: [llength $register_pins] top sinks, [llength $partition_pins] partition clock pins"

# ------------------------------------------------------------------------------
# Trunk levels
# ------------------------------------------------------------------------------

# The trunk runs in the spine, above the partitions, where the top's
# registers lie. Levels halve the strip until each tap serves one stretch.
set ::trunk_cells {}
set ::trunk_used  {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::trunk_used [$box yMin] [$box xMin] [$box xMax]
  }
}
set x_min   [$core xMin]
set width   [expr {[$core xMax] - $x_min}]
set trunk_y [expr {[$core yMax] - [flow_dbu $::env(TRUNK_DEPTH)]}]
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x  [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

set level_nets [list [trunk_buffer trunk_root $::env(TRUNK_ROOT_BUFFER) $source $port_x \
                        [expr {[$core yMax] - [[trunk_master $::env(TRUNK_ROOT_BUFFER)] getHeight]}]]]
set levels [expr {int(round(log($::env(TRUNK_TAPS)) / log(2)))}]
for {set level 1} {$level <= $levels} {incr level} {
  set count [expr {1 << $level}]
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$x_min + round($width * (2 * $index + 1) / (2.0 * $count))}]
    set parent [lindex $level_nets [expr {$index / 2}]]
    if {$level == $levels} {
      lappend nets [trunk_buffer trunk_tap_$index $::env(TRUNK_TAP_BUFFER) $parent $x $trunk_y]
    } else {
      lappend nets [trunk_buffer trunk_${level}_$index $::env(TRUNK_BUFFER) $parent $x $trunk_y]
    }
  }
  if {$level == $levels - 1} {
    set pipe_nets $nets
    set pipe_xs {}
    for {set index 0} {$index < $count} {incr index} {
      lappend pipe_xs [expr {$x_min + round($width * (2 * $index + 1) / (2.0 * $count))}]
    }
  }
  set level_nets $nets
}
set tap_nets $level_nets

# Registers of each tap behind its delay cells
set tap_xs {}
set plain_nets {}
for {set index 0} {$index < $::env(TRUNK_TAPS)} {incr index} {
  set x [expr {$x_min + round($width * (2 * $index + 1) / (2.0 * $::env(TRUNK_TAPS)))}]
  lappend tap_xs $x
  set net [lindex $tap_nets $index]
  for {set stage 0} {$stage < $::env(TRUNK_PLAIN_DELAY)} {incr stage} {
    set net [trunk_buffer trunk_delay_${index}_$stage $::env(TRUNK_DELAY_BUFFER) $net $x $trunk_y]
  }
  lappend plain_nets [trunk_buffer trunk_plain_$index $::env(TRUNK_TAP_BUFFER) $net $x $trunk_y]
}

# ------------------------------------------------------------------------------
# Sinks to the trunk
# ------------------------------------------------------------------------------

proc matches_gate {name} {
  foreach pattern $::env(TRUNK_GATE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc nearest {xs x} {
  set best 0
  for {set index 1} {$index < [llength $xs]} {incr index} {
    if {abs([lindex $xs $index] - $x) < abs([lindex $xs $best] - $x)} {
      set best $index
    }
  }
  return $best
}

# A partition's clock pin gets a driver of its own at its north edge
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set net  [lindex $pipe_nets [nearest $pipe_xs $x]]
  set name trunk_[$inst getName]
  for {set stage 0} {$stage < $::env(TRUNK_PIPE_DELAY)} {incr stage} {
    set net [trunk_buffer ${name}_delay_$stage $::env(TRUNK_DELAY_BUFFER) $net $x [expr {[$box yMax] + [flow_dbu 1.0]}]]
  }
  set output [trunk_buffer $name $::env(TRUNK_BUFFER) $net $x [expr {[$box yMax] + [flow_dbu 1.0]}]]
  $iterm connect $output
}

foreach iterm $register_pins {
  set inst  [$iterm getInst]
  set box   [$inst getBBox]
  set index [nearest $tap_xs [expr {([$box xMin] + [$box xMax]) / 2}]]
  $iterm connect [lindex $plain_nets $index]
}

detailed_placement
set_dont_touch [get_cells trunk_*]

# ------------------------------------------------------------------------------
# Nets for the tree builder
# ------------------------------------------------------------------------------

# The taps, and every net behind a clock gate or test multiplexer that the
# taps feed, get trees of their own.
set clock_nets $plain_nets
set queue $plain_nets
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![matches_gate [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
}
set clock_net_names [lsort -unique [lmap net $clock_nets {$net getName}]]
puts "trunk: [llength $::trunk_cells] trunk cells, trees on [llength $clock_net_names] nets"
lappend cts_options -clk_nets $clock_net_names
