# ------------------------------------------------------------------------------
# pin_side.tcl  Descriptor valid pin moved to the south edge
# ------------------------------------------------------------------------------

set expect pin-sides

lassign [pin_centre desc_valid] x y
move_pin desc_valid $x [expr {[$die yMin] + 100}]
