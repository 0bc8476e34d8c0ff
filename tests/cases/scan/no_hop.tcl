# ------------------------------------------------------------------------------
# no_hop.tcl  Partition chain 3 leaving without its lockup latch
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] edit.tcl]
remove_latch scan_lockup_3_0
