# ------------------------------------------------------------------------------
# channel_cell.tcl  Spine cell moved into a channel
# ------------------------------------------------------------------------------

set expect channel-cells

set west [[$block findInst u_pipe2] getBBox]
set inst [lindex [logic_cells] 0]
$inst setLocation [expr {[$west xMax] + [dbu 2]}] [expr {[$west yMin] + [dbu 10.8]}]
