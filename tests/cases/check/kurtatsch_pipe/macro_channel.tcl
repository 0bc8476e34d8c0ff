# ------------------------------------------------------------------------------
# macro_channel.tcl  Packet counter macro 1 um below the window macro
# ------------------------------------------------------------------------------

set expect macro-channels

set window  [find_macro *window*0*]
set counter [find_macro *packet_sram*]
set height  [expr {[[$counter getBBox] yMax] - [[$counter getBBox] yMin]}]
shift_inst $counter 0 [expr {[[$window getBBox] yMin] - [dbu 1] - $height - [[$counter getBBox] yMin]}]
