# ------------------------------------------------------------------------------
# grid_region.tcl  M5 supply stripe across partition 2
# ------------------------------------------------------------------------------

set expect grid-regions

set pipe [[$block findInst u_pipe2] getBBox]
set x    [expr {([$pipe xMin] + [$pipe xMax]) / 2}]
add_stripe VDD M5 $x [$pipe yMin] [expr {$x + 120}] [$pipe yMax]
