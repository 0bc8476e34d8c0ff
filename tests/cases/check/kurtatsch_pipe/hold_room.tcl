# ------------------------------------------------------------------------------
# hold_room.tcl  Logic cells moved into the hold buffer strips
# ------------------------------------------------------------------------------

set expect hold-room

set strips {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend strips [$blockage getBBox]
  }
}
set index 0
foreach inst [lrange [logic_cells] 0 3999] {
  set strip [lindex $strips [expr {$index % [llength $strips]}]]
  set row   [expr {($index / [llength $strips]) % int(([$strip yMax] - [$strip yMin]) / 270)}]
  $inst setLocation [$strip xMin] [expr {[$strip yMin] + 270 * $row}]
  incr index
}
