# ------------------------------------------------------------------------------
# loose_flop.tcl  One partition flop left off its chain
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] edit.tcl]
bypass 5 200 1
