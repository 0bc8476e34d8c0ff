# ------------------------------------------------------------------------------
# ring_pin.tcl  Ring input pin above the west window macro
# ------------------------------------------------------------------------------

set expect ring-pins

set window [[find_macro *window*0*] getBBox]
lassign [pin_centre {ring_in_data[0]}] x y
move_pin {ring_in_data[0]} $x [expr {[$window yMax] + [dbu 2]}]
