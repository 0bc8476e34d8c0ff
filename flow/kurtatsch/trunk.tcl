# ------------------------------------------------------------------------------
# trunk.tcl  Balanced core and ring clock trunks along the strip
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

proc matches_any {name patterns} {
  foreach pattern $patterns {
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

# Trunk cells are fixed where they are put, on the site grid and clear of
# each other, and the registers are legalized around them. Left to the
# legalizer, a delay cell in the full spine went 100 um away from its tap.
proc trunk_place {inst x y} {
  set block  [ord::get_db_block]
  set master [$inst getMaster]
  set core   [$block getCoreArea]
  set row    [[lindex [$block getRows] 0] getSite]
  set pitch  [$row getWidth]
  set rows   [$row getHeight]
  set row_y  [expr {[$core yMin] + (($y - [$core yMin]) / $rows) * $rows}]
  set left   [expr {[$core xMin] + (($x - [$master getWidth] / 2 - [$core xMin]) / $pitch) * $pitch}]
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
  # The orientation is set first: a later change of it keeps the cell's
  # origin, which moves its box by one row height when it flips. The ring
  # clock multiplexer, placed flipped, so ended above the top row.
  if {(($row_y - [$core yMin]) / $rows) % 2} {
    $inst setOrient MX
  } else {
    $inst setOrient R0
  }
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}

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
  trunk_place $inst $x $y
  lappend ::trunk_cells $inst
  return $output
}

# Sinks of a clock net are taken off it, partition clock pins apart from the
# rest. Pins of the cells in keep stay on the net.
proc trunk_sinks {net keep} {
  set partition_pins {}
  set register_pins  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $keep} {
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
  puts "trunk: [$net getName] has [llength $register_pins] top sinks, [llength $partition_pins] partition clock pins"
  list $partition_pins $register_pins
}

# ------------------------------------------------------------------------------
# Trunk levels
# ------------------------------------------------------------------------------

# The trunk runs in the spine, above the partitions, where the top's
# registers lie. Levels halve the strip until each tap serves one stretch,
# and the sinks then hang on it.
proc trunk_build {prefix input_net root_x partition_pins register_pins} {
  set block   [ord::get_db_block]
  set core    [$block getCoreArea]
  set x_min   [$core xMin]
  set width   [expr {[$core xMax] - $x_min}]
  set trunk_y [expr {[$core yMax] - [flow_dbu $::env(TRUNK_DEPTH)]}]
  set root_y  [expr {[$core yMax] - [[trunk_master $::env(TRUNK_ROOT_BUFFER)] getHeight]}]

  set level_nets [list [trunk_buffer ${prefix}_root $::env(TRUNK_ROOT_BUFFER) $input_net $root_x $root_y]]
  set level_xs   [list $root_x]
  set levels [expr {int(round(log($::env(TRUNK_TAPS)) / log(2)))}]
  set span   [flow_dbu $::env(TRUNK_SPAN_STEP)]
  for {set level 1} {$level <= $levels} {incr level} {
    set count [expr {1 << $level}]
    set nets {}
    set xs   {}
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$x_min + round($width * (2 * $index + 1) / (2.0 * $count))}]
      set parent   [lindex $level_nets [expr {$index / 2}]]
      set parent_x [lindex $level_xs [expr {$index / 2}]]

      # Repeaters along a span longer than the step
      set steps [expr {int(ceil(abs($x - $parent_x) / double($span)))}]
      for {set step 1} {$step < $steps} {incr step} {
        set repeater_x [expr {$parent_x + round(($x - $parent_x) * $step / double($steps))}]
        set parent [trunk_buffer ${prefix}_${level}_${index}_span_$step $::env(TRUNK_BUFFER) $parent $repeater_x $trunk_y]
      }
      if {$level == $levels} {
        lappend nets [trunk_buffer ${prefix}_tap_$index $::env(TRUNK_TAP_BUFFER) $parent $x $trunk_y]
      } else {
        lappend nets [trunk_buffer ${prefix}_${level}_$index $::env(TRUNK_BUFFER) $parent $x $trunk_y]
      }
      lappend xs $x
    }
    if {$level == $levels - 1} {
      set pipe_nets $nets
      set pipe_xs   $xs
    }
    set level_nets $nets
    set level_xs   $xs
    set tap_xs     $xs
  }

  # Registers of each tap behind its delay cells
  set plain_nets {}
  foreach net $level_nets x $tap_xs index [lsearch -all $tap_xs *] {
    for {set stage 0} {$stage < $::env(TRUNK_PLAIN_DELAY)} {incr stage} {
      set net [trunk_buffer ${prefix}_delay_${index}_$stage $::env(TRUNK_DELAY_BUFFER) $net $x $trunk_y]
    }
    lappend plain_nets [trunk_buffer ${prefix}_plain_$index $::env(TRUNK_TAP_BUFFER) $net $x $trunk_y]
  }

  # A partition's clock pin gets a driver of its own at its north edge
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set net  [lindex $pipe_nets [nearest $pipe_xs $x]]
    set name ${prefix}_[$inst getName]
    for {set stage 0} {$stage < $::env(TRUNK_PIPE_DELAY)} {incr stage} {
      set net [trunk_buffer ${name}_delay_$stage $::env(TRUNK_DELAY_BUFFER) $net $x [expr {[$box yMax] + [flow_dbu 1.0]}]]
    }
    set output [trunk_buffer $name $::env(TRUNK_BUFFER) $net $x [expr {[$box yMax] + [flow_dbu 1.0]}]]
    $iterm connect $output
  }

  # Port registers that the tree builder would pad to the far sinks of
  # their tap, and a test multiplexer with a tree of its own below it, get a
  # tap of their own with as many delay cells as their pattern names
  set own_groups [dict create]
  foreach iterm $register_pins {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set own  {}
    foreach entry $::env(TRUNK_OWN_TAPS) {
      lassign [split $entry :] pattern delays
      if {[string match $pattern [$inst getName]]} {
        set own [list [nearest $pipe_xs $x] $delays]
        break
      }
    }
    if {$own ne {}} {
      dict lappend own_groups $own [list $iterm $x]
    } else {
      $iterm connect [lindex $plain_nets [nearest $tap_xs $x]]
    }
  }
  set group_index 0
  dict for {own group} $own_groups {
    lassign $own index delays
    set x    [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group]))}]
    set name ${prefix}_own_$group_index
    incr group_index
    set net  [trunk_buffer ${name}_tap $::env(TRUNK_TAP_BUFFER) [lindex $pipe_nets $index] $x $trunk_y]
    for {set stage 0} {$stage < $delays} {incr stage} {
      set net [trunk_buffer ${name}_delay_$stage $::env(TRUNK_OWN_DELAY_BUFFER) $net $x $trunk_y]
    }
    set net [trunk_buffer ${name}_plain $::env(TRUNK_TAP_BUFFER) $net $x $trunk_y]
    foreach member $group {
      [lindex $member 0] connect $net
    }
    lappend plain_nets $net
    puts "trunk: [llength $group] sinks on a tap of their own with $delays delay cells below ${prefix} level [expr {$levels - 1}]"
  }
  lmap net $plain_nets {$net getName}
}

set ::trunk_cells {}
set ::trunk_used  {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::trunk_used [$box yMin] [$box xMin] [$box xMax]
  }
}
set port_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# ------------------------------------------------------------------------------
# Core trunk
# ------------------------------------------------------------------------------

# A branch multiplexer takes the core clock at the pin, ahead of the trunk,
# and feeds a trunk of its own.
set branch_muxes {}
foreach iterm [$source getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] && [matches_any [$inst getName] $::env(TRUNK_BRANCH_MUXES)]} {
    lappend branch_muxes $inst
  }
}
lassign [trunk_sinks $source $branch_muxes] partition_pins register_pins
set plain_net_names [trunk_build trunk $source $port_x $partition_pins $register_pins]

# ------------------------------------------------------------------------------
# Branch trunks
# ------------------------------------------------------------------------------

# The ring clock multiplexer stood at the west end, beside its functional
# pin, and the builder grew a 1,600 ps tree from it, against 700 ps for the
# core registers in test mode. It is moved to the core clock pin, its
# functional clock reaches it through a chain of repeaters, and its output
# drives a trunk built like the core one.
set trunk_y [expr {[$core yMax] - [flow_dbu $::env(TRUNK_DEPTH)]}]

# The repeater of the static test_mode chain nearest to a point
proc static_net_near {x y} {
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "static_[lindex $::env(STATIC_PORTS) 0]_*" [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "trunk: no repeater of the static test_mode chain"
  }
  [$best findITerm Y] getNet
}

set select_old_nets {}
set branch 0
foreach mux $branch_muxes {
  set prefix trunk_branch$branch
  incr branch
  set root_y [expr {[$core yMax] - [[$mux getMaster] getHeight]}]
  set group  [$mux getGroup]
  if {$group ne "NULL"} {
    $group removeInst $mux
  }
  trunk_place $mux $port_x $root_y
  set box   [$mux getBBox]
  set mux_x [expr {([$box xMin] + [$box xMax]) / 2}]

  set functional [$mux findITerm $::env(TRUNK_BRANCH_INPUT)]
  set feed       [$functional getNet]
  set feed_port  [lindex [$feed getBTerms] 0]
  if {$feed_port ne ""} {
    set feed_box [lindex [[lindex [$feed_port getBPins] 0] getBoxes] 0]
  } else {
    set drivers [lmap iterm [$feed getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {![llength $drivers]} {
      error "trunk: [$mux getName] input $::env(TRUNK_BRANCH_INPUT) has no driver"
    }
    set feed_box [[[lindex $drivers 0] getInst] getBBox]
  }
  $feed setSigType CLOCK
  set feed_x [expr {([$feed_box xMin] + [$feed_box xMax]) / 2}]
  $functional disconnect
  set steps [expr {max(1, int(ceil(abs($mux_x - $feed_x) / double([flow_dbu $::env(TRUNK_FEED_STEP)]))))}]
  for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$feed_x + round(($mux_x - $feed_x) * ($step + 0.5) / $steps)}]
    set feed [trunk_buffer ${prefix}_feed_$step $::env(TRUNK_BUFFER) $feed $x $trunk_y]
  }
  $functional connect $feed

  # The static selects were driven from the west end, 2.5 ns of slew away.
  # They take the test_mode repeater nearest to the multiplexer, through an
  # inverter of their own for the functional select.
  set static_net [static_net_near $mux_x [$box yMin]]
  set select     [$mux findITerm $::env(TRUNK_BRANCH_SELECT)]
  set inverted   [$mux findITerm $::env(TRUNK_BRANCH_SELECT_INVERTED)]
  lappend select_old_nets [$select getNet] [$inverted getNet]
  $select disconnect
  $inverted disconnect
  $select connect $static_net
  set inverter     [odb::dbInst_create $block [trunk_master $::env(TRUNK_SELECT_INVERTER)] ${prefix}_select]
  set inverter_net [odb::dbNet_create $block ${prefix}_select_net]
  [$inverter findITerm A] connect $static_net
  [$inverter findITerm Y] connect $inverter_net
  $inverted connect $inverter_net
  $inverter setLocation [$box xMin] [expr {[$box yMin] - [[$mux getMaster] getHeight]}]
  $inverter setPlacementStatus PLACED

  set output [[lindex [lmap iterm [$mux getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  $output setSigType CLOCK
  lassign [trunk_sinks $output {}] branch_partition_pins branch_register_pins
  set names [trunk_build $prefix $output $mux_x $branch_partition_pins $branch_register_pins]
  puts "trunk: [$mux getName] moved to the core clock pin, [llength $names] taps, $steps feed repeaters"
  lappend plain_net_names {*}$names
}

# Select drivers left without loads go
foreach net [lsort -unique $select_old_nets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads] && ![llength [$net getBTerms]]} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Taps with no sinks are taken out, level by level
set removed 1
set pruned  0
while {$removed} {
  set removed 0
  set kept {}
  foreach inst $::trunk_cells {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net    [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set name [$net getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set plain_net_names [lsearch -all -inline -not -exact $plain_net_names $name]
      set removed 1
      incr pruned
    } else {
      lappend kept $inst
    }
  }
  set ::trunk_cells $kept
}
puts "trunk: $pruned trunk cells without sinks removed"

detailed_placement
set_dont_touch [get_cells trunk_*]

# ------------------------------------------------------------------------------
# Nets for the tree builder
# ------------------------------------------------------------------------------

# The taps, and every net behind a clock gate or test multiplexer that the
# taps feed, get trees of their own.
set clock_nets [lmap name $plain_net_names {$block findNet $name}]
set queue $clock_nets
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![matches_any [[$inst getMaster] getName] $::env(TRUNK_GATE_CELLS)]} {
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
