# ------------------------------------------------------------------------------
# supply_layer.tcl  Supply stripe added on M4
# ------------------------------------------------------------------------------

set expect supply-layers

add_stripe VDD M4 [$core xMin] [dbu 40] [$core xMax] [expr {[dbu 40] + 72}]
