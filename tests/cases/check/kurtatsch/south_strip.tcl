# ------------------------------------------------------------------------------
# south_strip.tcl  Partition row moved 2.16 um south
# ------------------------------------------------------------------------------

set expect south-strip

for {set index 0} {$index < 8} {incr index} {
  shift_inst [$block findInst u_pipe$index] 0 [dbu -2.16]
}
