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
