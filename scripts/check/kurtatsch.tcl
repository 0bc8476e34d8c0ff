# ------------------------------------------------------------------------------
# kurtatsch.tcl  Top layout targets and partition row checks
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Requirements, Targets: layers and channels
set top_layer          M7
set channel_limit      12.0

# Specification, sections 6.1 and 6.2. Rails and M5 and M6 straps stay in
# the spine, west end and south strip, and the supply pins are the bump
# pads on M9.
set supply_layers      {M1 M2 M5 M6 M7 M8 M9}
set local_layers       {M1 M2 M3 M4 M5 M6}
set supply_pin_layer   M9
set strap_table {
  M5  0.12   5.376
  M6  0.288  5.376
  M7  0.544  10.752
  M8  1.6    8.0
  M9  1.6    8.0
}

# Specification, section 5.1: one row of eight partitions in orientation
# R0, pipe 0 in the west, with the strip sizes the plan derives
set pipe_master        kurtatsch_pipe
set pipe_count         8
set pipe_orientation   R0
set spine_minimum      36.0
set south_minimum      4.0
set west_minimum       20.0

# Specification, section 5.4, and Interface Specification, section 2.1
set pin_table {
  north M5 {core_clk desc_valid desc_data desc_ready}
  south M5 {dec_valid dec_data occ_valid occ_data}
  west  M4 {core_rst_n ring_clk ring_rst_n tap_tck tap_tms tap_tdi tap_trst_n tap_tdo
            test_mode scan_en scan_in scan_out
            ring_in_valid ring_in_data ring_out_valid ring_out_data}
}

# Bits of each lane or pipe in its bus
set lane_width {
  desc_valid 1
  desc_data  64
  desc_ready 1
  dec_valid  1
  dec_data   49
  occ_valid  1
  occ_data   32
}

# ------------------------------------------------------------------------------
# Partition row
# ------------------------------------------------------------------------------

set pipes {}
set row_faults {}
for {set index 0} {$index < $pipe_count} {incr index} {
  set inst [$block findInst u_pipe$index]
  if {$inst eq "NULL"} {
    lappend row_faults "no u_pipe$index"
    continue
  }
  if {[[$inst getMaster] getName] ne $pipe_master} {
    lappend row_faults "u_pipe$index is a [[$inst getMaster] getName]"
  }
  if {[$inst getOrient] ne $pipe_orientation} {
    lappend row_faults "u_pipe$index in [$inst getOrient]"
  }
  lappend pipes $inst
}
if {[llength $macros] != $pipe_count} {
  lappend row_faults "[llength $macros] blocks in all"
}
if {[llength $pipes] != $pipe_count} {
  error "[llength $pipes] of $pipe_count partitions found"
}
set first [[lindex $pipes 0] getBBox]
for {set index 1} {$index < $pipe_count} {incr index} {
  set box [[lindex $pipes $index] getBBox]
  if {[$box yMin] != [$first yMin]} {
    lappend row_faults "u_pipe$index out of the row"
  }
  if {[$box xMin] <= [[[lindex $pipes [expr {$index - 1}]] getBBox] xMax]} {
    lappend row_faults "u_pipe$index not east of u_pipe[expr {$index - 1}]"
  }
}
result [expr {$row_faults eq {}}] partitions "[llength $pipes] partitions, [llength $row_faults] faults[sample $row_faults]" \
  "$pipe_count $pipe_master in $pipe_orientation, one row from west to east"

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

set widths {}
set channels {}
for {set index 1} {$index < $pipe_count} {incr index} {
  set west [[lindex $pipes [expr {$index - 1}]] getBBox]
  set east [[lindex $pipes $index] getBBox]
  lappend widths [um [expr {[$east xMin] - [$west xMax]}]]
  lappend channels [list [$west xMax] [expr {max([$west yMin], [$east yMin])}] \
                         [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
}
set widest   [tcl::mathfunc::max {*}$widths]
set narrowest [tcl::mathfunc::min {*}$widths]
result [expr {$narrowest > 0 && $widest <= $channel_limit}] channels \
  [format "%d channels of %.3f to %.3f um" [llength $widths] $narrowest $widest] \
  [format "at most %.0f um" $channel_limit]

# Channels carry wires only
set in_channel {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channels {
    if {[overlap $box {*}$channel]} {
      lappend in_channel [$inst getName]
    }
  }
}
result [expr {$in_channel eq {}}] channel-cells "[llength $in_channel] cells in the channels[sample $in_channel]" \
  "no cell in a channel"

# ------------------------------------------------------------------------------
# Strip
# ------------------------------------------------------------------------------

set last  [[lindex $pipes end] getBBox]
set spine [um [expr {[$core yMax] - [$first yMax]}]]
set south [um [expr {[$first yMin] - [$core yMin]}]]
set west  [um [expr {[$first xMin] - [$core xMin]}]]
note strip [format "die %.2f x %.2f um, partitions %.2f x %.2f um, east end %.2f um" [width $die] [height $die] \
  [width $first] [height $first] [um [expr {[$core xMax] - [$last xMax]}]]]
result [expr {$spine >= $spine_minimum}] spine [format "%.2f um" $spine] [format "at least %.0f um" $spine_minimum]
result [expr {$south >= $south_minimum}] south-strip [format "%.2f um" $south] [format "at least %.0f um" $south_minimum]
result [expr {$west >= $west_minimum}] west-end [format "%.2f um" $west] [format "at least %.0f um" $west_minimum]

# ------------------------------------------------------------------------------
# Lane and clock pins
# ------------------------------------------------------------------------------

# Lane i's descriptor pins lie above u_pipe<i>, and the decision and
# occupancy pins of pipe i below it
set astray {}
set lane_pins 0
foreach bterm [$block getBTerms] {
  set port [port_name $bterm]
  if {![dict exists $lane_width $port]} {
    continue
  }
  set box [pin_box $bterm]
  if {$box eq "NULL"} {
    continue
  }
  incr lane_pins
  set index [expr {[port_bit $bterm] / [dict get $lane_width $port]}]
  if {$index >= $pipe_count} {
    lappend astray "[$bterm getName] beyond the last pipe"
    continue
  }
  set pipe_box [[lindex $pipes $index] getBBox]
  if {[$box xMin] < [$pipe_box xMin] || [$box xMax] > [$pipe_box xMax]} {
    lappend astray "[$bterm getName] outside u_pipe$index"
  }
}
result [expr {$lane_pins > 0 && $astray eq {}}] lane-pins "$lane_pins pins, [llength $astray] off their partition[sample $astray]" \
  "lane and pipe i within the width of u_pipe<i>"

# The clock enters in the middle channel, so that the tree is balanced
set middle [expr {$pipe_count / 2}]
set left   [[[lindex $pipes [expr {$middle - 1}]] getBBox] xMax]
set right  [[[lindex $pipes $middle] getBBox] xMin]
set clock  [$block findBTerm core_clk]
set box    [expr {$clock eq "NULL" ? "NULL" : [pin_box $clock]}]
if {$box eq "NULL"} {
  result 0 clock-pin "core_clk has no pin" "in the middle channel"
} else {
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  result [expr {[$box xMin] >= $left && [$box xMax] <= $right}] clock-pin \
    [format "core_clk at x %.2f um" $x] \
    [format "between u_pipe%d and u_pipe%d, %.2f to %.2f um" [expr {$middle - 1}] $middle [um $left] [um $right]]
}

# ------------------------------------------------------------------------------
# Grid regions
# ------------------------------------------------------------------------------

set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $local_layers} {
        continue
      }
      foreach pipe $pipes {
        set pipe_box [$pipe getBBox]
        if {[overlap $shape [$pipe_box xMin] [$pipe_box yMin] [$pipe_box xMax] [$pipe_box yMax]]} {
          lappend over "[$net getName] [[$shape getTechLayer] getName] over [$pipe getName]"
        }
      }
    }
  }
}
result [expr {$over eq {}}] grid-regions "[llength $over] supply shapes on M1 to M6 over a partition[sample $over]" \
  "M1 to M6 supply outside the partitions"

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Requirements, Targets (supply) and Specification, section 6.2: bumps on a
# 50 um pitch over the whole strip, VDD and VSS alternating both ways, as
# many as fit on the die with their 16 um pads, centred. The sources of the
# top's sign-off are feed points on the M9 straps under each pad.
set bump_pitch 50.0
set bump_pad   16.0
set bump_layer M9
set bump_nets  {VDD VSS}

set points {}
set net_name {}
set handle [open [require_file CHECK_BUMPS]]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net_name]} {
    continue
  }
  if {[regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
    lappend points [list $net_name $layer $x $y]
  }
}
close $handle
if {$points eq {}} {
  error "no feed points in $::env(CHECK_BUMPS)"
}

set die_width  [width $die]
set die_height [height $die]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows    [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set x0 [expr {[um [$die xMin]] + ($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {[um [$die yMin]] + ($die_height - ($rows - 1) * $bump_pitch) / 2}]

set straps [dict create]
foreach net_name $bump_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $bump_layer} {
        dict lappend straps $net_name [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
      }
    }
  }
}

# Each point falls in the pad of one array place, whose net follows from
# the parity of its column and row
set bump_faults {}
set fed [dict create]
set parities {0 1}
foreach point $points {
  lassign $point net_name layer x y
  set column [expr {int(round(($x - $x0) / $bump_pitch))}]
  set row    [expr {int(round(($y - $y0) / $bump_pitch))}]
  set inside [expr {$column >= 0 && $column < $columns && $row >= 0 && $row < $rows &&
                    abs($x - $x0 - $column * $bump_pitch) <= $bump_pad / 2 &&
                    abs($y - $y0 - $row * $bump_pitch) <= $bump_pad / 2}]
  if {$layer ne $bump_layer || !$inside} {
    lappend bump_faults [format "%s point (%.1f, %.1f) on %s outside every pad" $net_name $x $y $layer]
    continue
  }
  dict set fed "$column $row" 1
  set parities [lmap parity $parities {
    if {[lindex $bump_nets [expr {($column + $row + $parity) % 2}]] ne $net_name} continue
    set parity
  }]
  set on_strap 0
  if {[dict exists $straps $net_name]} {
    foreach strap [dict get $straps $net_name] {
      lassign $strap left bottom right top
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        set on_strap 1
        break
      }
    }
  }
  if {!$on_strap} {
    lappend bump_faults [format "%s point (%.1f, %.1f) off its straps" $net_name $x $y]
  }
}
if {$parities eq {}} {
  lappend bump_faults "supplies do not alternate"
}
set unfed [expr {$columns * $rows - [dict size $fed]}]
if {$unfed > 0} {
  lappend bump_faults "$unfed pads without a feed point"
}
result [expr {$bump_faults eq {}}] bumps \
  [format "%d feed points, %d faults%s" [llength $points] [llength $bump_faults] [sample $bump_faults]] \
  [format "%d x %d pads of %.0f um at %.0f um on the %.2f x %.2f um die, alternating, fed on their straps" \
    $columns $rows $bump_pad $bump_pitch $die_width $die_height]
