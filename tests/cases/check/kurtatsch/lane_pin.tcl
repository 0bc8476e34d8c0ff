# ------------------------------------------------------------------------------
# lane_pin.tcl  Lane 0 descriptor pin moved above partition 1
# ------------------------------------------------------------------------------

set expect lane-pins

set pipe [[$block findInst u_pipe1] getBBox]
lassign [pin_centre {desc_data[0]}] x y
move_pin {desc_data[0]} [expr {([$pipe xMin] + [$pipe xMax]) / 2}] $y
