# ------------------------------------------------------------------------------
# signal_layer.tcl  One signal wire on M7
# ------------------------------------------------------------------------------

set expect signal-layers

set net [[lindex [[lindex [logic_cells] 0] getITerms] 0] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [dbu 20] [dbu 40]
$encoder addPoint [dbu 30] [dbu 40]
$encoder end
