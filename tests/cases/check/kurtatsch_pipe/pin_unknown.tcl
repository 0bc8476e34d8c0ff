# ------------------------------------------------------------------------------
# pin_unknown.tcl  Port that the pin table does not name
# ------------------------------------------------------------------------------

set expect pin-ports

set net   [odb::dbNet_create $block spare_in]
set bterm [odb::dbBTerm_create $net spare_in]
$bterm setIoType INPUT
set bpin  [odb::dbBPin_create $bterm]
set x     [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $bpin [$tech findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 200}] [expr {$x + 12}] [$die yMax]
$bpin setPlacementStatus PLACED
