# ------------------------------------------------------------------------------
# hold_buffers.tcl  Every tenth cell named as a hold buffer
# ------------------------------------------------------------------------------

set expect hold-buffers

set index 0
foreach inst [logic_cells] {
  if {[incr index] % 10 == 0} {
    $inst rename hold[expr {900000 + $index}]
  }
}
