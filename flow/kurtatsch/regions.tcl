# ------------------------------------------------------------------------------
# regions.tcl  Spine segments above the partitions and the west end
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set hop   $::env(SPINE_HOP_PITCHES)

set pipes {}
for {set index 0} {$index < $::env(PIPE_COUNT)} {incr index} {
  lappend pipes [$block findInst [format $::env(PIPE_INSTANCE) $index]]
}
set count [llength $pipes]

# ------------------------------------------------------------------------------
# Boxes
# ------------------------------------------------------------------------------

# Segment p spans partition p and half of each channel beside it, from the
# partition's top edge to the core's. The west end spans the core's height
# west of pipe 0, less the row halo.
set halo_x [flow_dbu $::env(PIPE_HALO_X)]
set halo_y [flow_dbu $::env(PIPE_HALO_Y)]
set spine_bottom [expr {[[[lindex $pipes 0] getBBox] yMax] + $halo_y}]
set boxes {}
for {set index 0} {$index < $count} {incr index} {
  set box [[lindex $pipes $index] getBBox]
  if {$index == 0} {
    set west [expr {[$box xMin] - $halo_x}]
  } else {
    set west [expr {([[[lindex $pipes [expr {$index - 1}]] getBBox] xMax] + [$box xMin]) / 2}]
  }
  if {$index == $count - 1} {
    set east [$core xMax]
  } else {
    set east [expr {([$box xMax] + [[[lindex $pipes [expr {$index + 1}]] getBBox] xMin]) / 2}]
  }
  lappend boxes [list $west $spine_bottom $east [$core yMax]]
}
set west_box [list [$core xMin] [$core yMin] [expr {[[[lindex $pipes 0] getBBox] xMin] - $halo_x}] [$core yMax]]

# ------------------------------------------------------------------------------
# Members
# ------------------------------------------------------------------------------

# Lane FIFO i and the pair FIFOs and arbiter of pipe p sit above their own
# partition. A lane bus repeater sits the hop's distance from its lane. The
# credit repeater of a far pair sits halfway, rounded towards the lane,
# since the lane's credit counter adds logic to the second half. Ring, TAP, BIST and reset
# control gather at the west end by the west pins.
proc segment_of {name} {
  set hop $::hop
  if {[regexp {^g_lane\[(\d+)\]\.u_lane_fifo\.} $name -> lane]} {
    return $lane
  }
  if {[regexp {^g_lane\[(\d+)\]\.g_hop\[(\d+)\]\.g_east\.} $name -> lane stage]} {
    return [expr {$lane + $stage * $hop}]
  }
  if {[regexp {^g_lane\[(\d+)\]\.g_hop\[(\d+)\]\.g_west\.} $name -> lane stage]} {
    return [expr {$lane - $stage * $hop}]
  }
  if {[regexp {^g_spine\[(\d+)\]\.g_pair\[(\d+)\]\.g_far\.} $name -> pipe lane]} {
    set middle [expr {($pipe + $lane) / 2.0}]
    return [expr {int($pipe > $lane ? floor($middle) : ceil($middle))}]
  }
  if {[regexp {^g_spine\[(\d+)\]\.} $name -> pipe]} {
    return $pipe
  }
  if {[regexp {^(u_ring_master|u_tap|u_test_ctrl|u_bist_sync|u_reset_tree\.u_\w+_sync)\.} $name]} {
    return west
  }
  return {}
}

set names {}
for {set index 0} {$index < $count} {incr index} {
  lappend names $index
}
lappend names west

foreach index $names {
  set region [odb::dbRegion_create $block "spine_$index"]
  if {$index eq "west"} {
    set box $west_box
  } else {
    set box [lindex $boxes $index]
  }
  odb::dbBox_create $region {*}$box
  $region setRegionType $::env(SPINE_REGION_TYPE)
  set spine_group($index) [odb::dbGroup_create $region "spine_$index"]
  set spine_size($index) 0
}

# ------------------------------------------------------------------------------
# Logic between the registers
# ------------------------------------------------------------------------------

# The placer keeps a cell out of every fence that it is not a member of,
# so each cell of the spine and the west end must join one.

# Clock nets join every segment and say nothing of where a cell belongs
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells on the signal nets of an instance, of no more than limit pins. With
# loads set, only the cells that its outputs drive.
proc neighbours {inst limit {which all}} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$which eq "loads" && ![$iterm isOutputSignal]} {
      continue
    }
    set others [$net getITerms]
    if {[llength $others] > $limit || [is_clock_net $net]} {
      continue
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ($which ne "loads" || [$other isInputSignal])} {
        lappend found $other_inst
      }
    }
  }
  return $found
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  lappend cells $inst
  set segment [segment_of [string map {\\ {}} [$inst getName]]]
  if {$segment ne {}} {
    set spine_place($inst) $segment
  }
}
set by_name [array size spine_place]

# Buffers between a south edge port and its partition pin stay free of the
# fences, so that they stand in the south strip beside both.
set die_bottom [[$block getDieArea] yMin]
foreach bterm [$block getBTerms] {
  set south 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= $die_bottom} {
        set south 1
      }
    }
  }
  set net [$bterm getNet]
  for {set depth 0} {$south && $net ne "NULL" && $depth < 4} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [info exists south_free($inst)]} {
        continue
      }
      set signals {}
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] ni {POWER GROUND}} {
          lappend signals $other
        }
      }
      if {[llength $signals] == 2} {
        set south_free($inst) 1
        foreach other $signals {
          if {$other ne $iterm} {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
}

# Partitions count as the segment above them
foreach pipe $pipes {
  set spine_place($pipe) [lsearch -exact $pipes $pipe]
}
set fixed [expr {$by_name + [llength $pipes]}]

# Logic goes with the registers it feeds, so that a long wire runs from the
# launching register into the cone and not back and forth. A cell whose
# loads lie in several segments, such as a decoder shared by the pair
# FIFOs of one lane, stays with its drivers instead. Passes go on until
# nothing changes, since cones fill from their ends.
set limit        $::env(SPINE_LOCAL_NET_PINS)
set driver_limit $::env(SPINE_DRIVER_NET_PINS)
set logic {}
foreach inst $cells {
  if {![info exists spine_place($inst)] && ![info exists south_free($inst)] && ![[$inst getMaster] isSequential]} {
    lappend logic $inst
  }
}

proc drivers {inst limit} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] > $limit || [is_clock_net $net]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

proc majority {insts} {
  set votes [dict create]
  foreach other $insts {
    if {[info exists ::spine_place($other)]} {
      dict incr votes $::spine_place($other)
    }
  }
  if {[dict size $votes] == 0} {
    return {}
  }
  lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0
}

while {1} {
  set progress 0
  foreach inst $logic {
    if {[info exists spine_place($inst)]} {
      continue
    }
    set segments {}
    set waiting 0
    foreach load [neighbours $inst $limit loads] {
      if {[info exists spine_place($load)]} {
        lappend segments $spine_place($load)
      } else {
        set waiting 1
      }
    }
    if {!$waiting && [llength [lsort -unique $segments]] == 1} {
      set spine_place($inst) [lindex $segments 0]
      incr progress
    }
  }
  if {$progress > 0} {
    continue
  }
  foreach inst $logic {
    if {![info exists spine_place($inst)]} {
      set segment [majority [drivers $inst $driver_limit]]
      if {$segment ne {}} {
        set spine_place($inst) $segment
        incr progress
      }
    }
  }
  if {$progress == 0} {
    break
  }
}
set by_logic [expr {[array size spine_place] - $fixed}]

# What is left, mostly the reset pipeline and the BIST and ring return
# repeaters, is one register stage between far places. Each such cell
# takes the segment in the middle of the span it reads and drives, once
# most of its neighbours have a place.
proc position {segment} {
  expr {$segment eq "west" ? -1 : $segment}
}

set share 0.75
while {1} {
  set progress 0
  foreach inst $cells {
    if {[info exists spine_place($inst)] || [info exists south_free($inst)]} {
      continue
    }
    set known {}
    set others [neighbours $inst $::env(SPINE_SPAN_NET_PINS)]
    foreach other $others {
      if {[info exists spine_place($other)]} {
        lappend known [position $spine_place($other)]
      }
    }
    if {$known eq {} || [llength $known] < $share * [llength $others]} {
      continue
    }
    set known  [lsort -integer $known]
    set middle [expr {int(round(([lindex $known 0] + [lindex $known end]) / 2.0))}]
    set spine_place($inst) [expr {$middle < 0 ? "west" : $middle}]
    incr progress
  }
  if {$progress == 0} {
    if {$share == 0.0} {
      break
    }
    set share 0.0
  }
}
set by_span [expr {[array size spine_place] - $fixed - $by_logic}]

foreach inst $cells {
  if {[info exists spine_place($inst)]} {
    $spine_group($spine_place($inst)) addInst $inst
    incr spine_size($spine_place($inst))
  }
}
set free {}
foreach inst $cells {
  if {![info exists spine_place($inst)] && ![info exists south_free($inst)]} {
    lappend free [$inst getName]
  }
}
puts [format "regions: %d cells by name, %d by their logic, %d by span, %d south port buffers, %d left free" \
  $by_name $by_logic $by_span [array size south_free] [llength $free]]
if {$free ne {}} {
  puts "regions: free [lrange $free 0 9]"
}

foreach index $names {
  set box [lindex [[$spine_group($index) getRegion] getBoundaries] 0]
  puts [format "regions: spine_%-4s %6d cells in %.1f..%.1f x %.1f..%.1f um" $index $spine_size($index) \
    [flow_um [$box xMin]] [flow_um [$box xMax]] [flow_um [$box yMin]] [flow_um [$box yMax]]]
}

# ------------------------------------------------------------------------------
# Cells made later
# ------------------------------------------------------------------------------

# Lockups, port buffers and repair buffers join the segment they stand in.
# Those outside every segment, such as the decision and occupancy port
# buffers in the south strip, stay free of the fences.
proc spine_adopt {} {
  set adopted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [[ord::get_db_block] getRegions] {
      set bound [lindex [$region getBoundaries] 0]
      if {$x >= [$bound xMin] && $x < [$bound xMax] && $y >= [$bound yMin] && $y < [$bound yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "regions: $adopted new cells joined their segment"
}
