# ------------------------------------------------------------------------------
# pins.tcl  Top pins by edge and by pipe
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/pins.tcl

set block     [ord::get_db_block]
set die       [$block getDieArea]
set die_width [flow_um [$die dx]]
set placed    0

# ------------------------------------------------------------------------------
# South edge, straight below each partition
# ------------------------------------------------------------------------------

# Decision and occupancy ports join a partition pin with no register
# between, at most through a few buffers or inverters, so each port goes
# on the same track as its partition pin. The wire then crosses the south
# strip straight and short, which the port budget needs.
proc pipe_pin_of {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $iterm
      }
      set signals {}
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] ni {POWER GROUND}} {
          lappend signals $other
        }
      }
      if {[llength $signals] == 2} {
        foreach other $signals {
          if {$other ne $iterm} {
            set next [$other getNet]
          }
        }
      }
    }
    set net $next
  }
  return NULL
}

set south_layer $::env(PIN_LAYER_NORTH_SOUTH)
set south_y     [flow_um [$die yMin]]
set south_count [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(dec|occ)_} [$bterm getName]]} {
    set pipe_pin [pipe_pin_of $bterm]
    if {$pipe_pin eq "NULL"} {
      error "pins: [$bterm getName] reaches no partition pin"
    }
    set box [$pipe_pin getBBox]
    set x [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [$bterm getName] -layer $south_layer -location [list $x $south_y] -force_to_die_boundary
    dict incr south_count [[$pipe_pin getInst] getName]
    incr placed
  }
}
dict for {pipe count} $south_count {
  puts "pins: $pipe $count south pins below their partition pins"
}

# ------------------------------------------------------------------------------
# North edge, each lane above its partition
# ------------------------------------------------------------------------------

# Lane i's descriptor pins span partition i, less an inset at both ends.
# The clock enters in the channel between the two middle partitions, the
# middle of the row, so that the tree is balanced east and west.
set inset      $::env(PIN_LANE_INSET)
set descriptor [flow_port_bits desc_data]
foreach pipe $pipes {
  set index [regsub {^.*?(\d+)$} [$pipe getName] {\1}]
  set box   [$pipe getBBox]
  set from  [expr {([flow_um [$box xMin]] + $inset) / $die_width}]
  set to    [expr {([flow_um [$box xMax]] - $inset) / $die_width}]
  set lane  [concat [list desc_valid\[$index\]] \
                    [lrange $descriptor [expr {64 * $index}] [expr {64 * $index + 63}]] \
                    [list desc_ready\[$index\]]]
  incr placed [flow_pin_group top $from $to $lane]
}

set middle     [expr {$pipe_count / 2}]
set west_pipe  [[lindex $pipes [expr {$middle - 1}]] getBBox]
set east_pipe  [[lindex $pipes $middle] getBBox]
set clock_x    [expr {([flow_um [$west_pipe xMax]] + [flow_um [$east_pipe xMin]]) / 2}]
set clock_half [expr {$::env(PIN_CLOCK_WIDTH) / 2}]
incr placed [flow_pin_group top [expr {($clock_x - $clock_half) / $die_width}] \
                                [expr {($clock_x + $clock_half) / $die_width}] core_clk]

# ------------------------------------------------------------------------------
# West edge, ring, TAP and scan
# ------------------------------------------------------------------------------

# The ring master sits at the west end beside pipe 0's ring input, in the
# lower half. Test and TAP pins follow, and the scan pins face the spine,
# along which the chains run to their partitions.
incr placed [flow_pin_group left 0.06 0.22 {ring_in_valid ring_in_data}]
incr placed [flow_pin_group left 0.23 0.39 {ring_out_valid ring_out_data}]
incr placed [flow_pin_group left 0.40 0.44 {ring_clk ring_rst_n}]
incr placed [flow_pin_group left 0.45 0.52 {tap_tck tap_tms tap_tdi tap_trst_n tap_tdo}]
incr placed [flow_pin_group left 0.53 0.56 {core_rst_n test_mode scan_en}]
incr placed [flow_pin_group left 0.57 0.76 scan_in]
incr placed [flow_pin_group left 0.78 0.97 scan_out]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pins: $placed of $ports ports have a place"
}

place_pins \
  -hor_layers       $::env(PIN_LAYER_WEST) \
  -ver_layers       $::env(PIN_LAYER_NORTH_SOUTH) \
  -corner_avoidance $::env(PIN_CORNER_AVOIDANCE) \
  -min_distance     $::env(PIN_MIN_DISTANCE)
