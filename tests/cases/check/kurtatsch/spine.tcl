# ------------------------------------------------------------------------------
# spine.tcl  Partition row moved 1.08 um north
# ------------------------------------------------------------------------------

set expect spine

for {set index 0} {$index < 8} {incr index} {
  shift_inst [$block findInst u_pipe$index] 0 [dbu 1.08]
}
