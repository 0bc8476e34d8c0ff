# ------------------------------------------------------------------------------
# west_end.tcl  Partition row moved 1 um west
# ------------------------------------------------------------------------------

set expect west-end

for {set index 0} {$index < 8} {incr index} {
  shift_inst [$block findInst u_pipe$index] [dbu -1] 0
}
