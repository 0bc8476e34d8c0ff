# ------------------------------------------------------------------------------
# halo.tcl  Logic cell against a window macro
# ------------------------------------------------------------------------------

set expect halo

set window [[find_macro *window*0*] getBBox]
set inst   [lindex [logic_cells] 0]
$inst setLocation [expr {[$window xMax] + [dbu 0.216]}] [expr {[$window yMin] + [dbu 2.16]}]
