# ------------------------------------------------------------------------------
# top_port.tcl  Top scan input 5 moved to the north edge
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set port  [$block findBTerm "scan_in\[5\]"]
set die   [$block getDieArea]
foreach bpin [$port getBPins] {
  set box   [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set depth [expr {[$box yMax] - [$box yMin]}]
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $port]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $depth}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "edit: scan_in\[5\] moved to ($x [$die yMax])"
