# ------------------------------------------------------------------------------
# macros.tcl  Partition row along the south edge
# ------------------------------------------------------------------------------

# Every partition faces the same way (R0), so its descriptor pins face the
# spine and its decision and occupancy pins face the south edge. Pipe i
# takes the i-th place from the west, which puts its ring output next to
# the ring input of pipe i+1 across one channel.
set pipes {}
for {set index 0} {$index < $pipe_count} {incr index} {
  set inst [flow_find_macro [format $::env(PIPE_INSTANCE) $index] $::env(PIPE_MASTER)]
  set x [expr {$pipe_x0 + $index * $pipe_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $pipe_y] \
    -orientation $::env(PIPE_ORIENTATION) -exact
  $inst setPlacementStatus FIRM
  lappend pipes $inst
  puts [format "macros: %-8s %s at (%.3f, %.3f)" [$inst getName] $::env(PIPE_ORIENTATION) $x $pipe_y]
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Rows stop a halo short of each partition, so that no rail of the top runs
# into a partition's obstructions. In the partitions' band only the west end
# keeps rows: the channels and the east end carry wires alone.
cut_rows \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x  $::env(PIPE_HALO_X) \
  -halo_width_y  $::env(PIPE_HALO_Y)

set band_bottom [[[lindex $pipes 0] getBBox] yMin]
set band_top    [[[lindex $pipes 0] getBBox] yMax]
set band_west   [[[lindex $pipes 0] getBBox] xMin]
set removed 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $band_west && [$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "macros: $removed row pieces removed from channels and the east end"

set row_area 0.0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [flow_um [$box dx]] * [flow_um [$box dy]]}]
}
puts [format "macros: %.1f um2 of rows for the top's own cells" $row_area]
