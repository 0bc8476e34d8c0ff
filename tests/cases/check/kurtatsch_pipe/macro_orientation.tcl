# ------------------------------------------------------------------------------
# macro_orientation.tcl  Port 1 window macro flipped to MY
# ------------------------------------------------------------------------------

set expect macro

[find_macro *window*1*] setOrient MY
