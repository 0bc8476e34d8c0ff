# ------------------------------------------------------------------------------
# pin_layer.tcl  Descriptor ready pin moved to M4
# ------------------------------------------------------------------------------

set expect pin-layers

lassign [pin_centre desc_ready] x y
move_pin desc_ready $x $y M4
