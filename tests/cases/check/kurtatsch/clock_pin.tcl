# ------------------------------------------------------------------------------
# clock_pin.tcl  Core clock pin moved above partition 0
# ------------------------------------------------------------------------------

set expect clock-pin

set pipe [[$block findInst u_pipe0] getBBox]
lassign [pin_centre core_clk] x y
move_pin core_clk [expr {([$pipe xMin] + [$pipe xMax]) / 2}] $y
