# ------------------------------------------------------------------------------
# grid_strap.tcl  Narrow M6 supply strap added
# ------------------------------------------------------------------------------

set expect grid-straps

add_stripe VDD M6 [$core xMin] [dbu 44] [$core xMax] [expr {[dbu 44] + 144}]
