# ------------------------------------------------------------------------------
# supply_pin.tcl  Supply pin shape added on M5
# ------------------------------------------------------------------------------

set expect supply-pins

set bpin [lindex [[$block findBTerm VDD] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin [$tech findLayer M5] [$box xMin] [$box yMin] [expr {[$box xMin] + 120}] [$box yMax]
