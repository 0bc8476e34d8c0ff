# ------------------------------------------------------------------------------
# channel_width.tcl  Partition 7 moved 4 um east
# ------------------------------------------------------------------------------

set expect channels

shift_inst [$block findInst u_pipe7] [dbu 4] 0
