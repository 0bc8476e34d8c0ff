# ------------------------------------------------------------------------------
# macros.tcl  Window and counter macros on the side edges
# ------------------------------------------------------------------------------

# Macro origins go on multiples of 2.16 um from the die origin. That step is
# a whole number of M4 tracks (0.048 um) and, from the core edge at 1.08 um,
# of rows (0.27 um), so the macro's M4 pins sit on tracks and the rows stop
# cleanly at its edges.
set step 2.16

# Each macro is placed flush with its side of the core, centred on a share of
# the core's height, with its pins facing the middle of the core.
proc place_side_macro {inst side centre_share} {
  set core   [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set width  [flow_um [$master getWidth]]
  set height [flow_um [$master getHeight]]

  set core_bottom [flow_um [$core yMin]]
  set core_height [flow_um [$core dy]]
  set centre      [expr {$core_bottom + $centre_share * $core_height}]
  set y [expr {round(($centre - $height / 2) / $::step) * $::step}]

  if {$side eq "west"} {
    set x           [flow_um [$core xMin]]
    set orientation MY
  } else {
    set x           [expr {[flow_um [$core xMax]] - $width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-28s %-5s %-2s at (%.3f, %.3f)" [$inst getName] $side $orientation $x $y]
}

# ------------------------------------------------------------------------------
# Placement by data flow
# ------------------------------------------------------------------------------

# Window rings beside the histograms in the north half, counters beside the
# decision and counter logic in the south half.
set window_west  [flow_find_macro $::env(MACRO_WINDOW_WEST)  fakeregfile_128x64]
set window_east  [flow_find_macro $::env(MACRO_WINDOW_EAST)  fakeregfile_128x64]
set counter_west [flow_find_macro $::env(MACRO_COUNTER_WEST) fakeregfile_32x46]
set counter_east [flow_find_macro $::env(MACRO_COUNTER_EAST) fakeregfile_32x46]

place_side_macro $window_west  west $::env(WINDOW_CENTRE)
place_side_macro $window_east  east $::env(WINDOW_CENTRE)
place_side_macro $counter_west west $::env(COUNTER_CENTRE)
place_side_macro $counter_east east $::env(COUNTER_CENTRE)

# ------------------------------------------------------------------------------
# Room for hold buffers
# ------------------------------------------------------------------------------

# The macro inputs need hold buffers at every corner. A strip in front of
# the pins is kept free of logic by a soft blockage, which the global placer
# honours and later buffering and legalization may fill. Its width holds the
# planned buffers of every data input at the planned fill.
set tap_master    [[ord::get_db] findMaster $::env(TAP_CELL)]
set buffer_master [[ord::get_db] findMaster $::env(HOLD_BUFFER_CELL)]
set buffer_area   [flow_master_area $buffer_master]
set endcap        [flow_um [$tap_master getWidth]]
set site_width    [flow_um [[$tap_master getSite] getWidth]]
set core_west     [flow_um [[[ord::get_db_block] getCoreArea] xMin]]
set halo          $::env(MACRO_HALO)

foreach inst [list $window_west $window_east $counter_west $counter_east] {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
      incr inputs
    }
  }
  set box    [$inst getBBox]
  set bottom [flow_um [$box yMin]]
  set top    [flow_um [$box yMax]]
  set room   [expr {$inputs * $::env(HOLD_BUFFERS_PER_INPUT) * $buffer_area / ($top - $bottom) / $::env(HOLD_ROOM_FILL)}]

  # Rows end on whole sites, with an end cap, outside the halo
  if {[$inst getOrient] eq "MY"} {
    set row_end [expr {[flow_um [$box xMax]] + $halo}]
    set row_end [expr {$core_west + ceil(($row_end - $core_west) / $site_width - 1e-6) * $site_width}]
    set left    [expr {$row_end + $endcap}]
    set right   [expr {$left + $room}]
  } else {
    set row_end [expr {[flow_um [$box xMin]] - $halo}]
    set row_end [expr {$core_west + floor(($row_end - $core_west) / $site_width + 1e-6) * $site_width}]
    set right   [expr {$row_end - $endcap}]
    set left    [expr {$right - $room}]
  }
  create_blockage -region [list $left $bottom $right $top] -soft
  puts [format "macros: %-28s %3d inputs, %.2f um for hold buffers" [$inst getName] $inputs $room]
}
