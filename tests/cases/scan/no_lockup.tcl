# ------------------------------------------------------------------------------
# no_lockup.tcl  Partition crossing into the ring tree without a latch
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] edit.tcl]
remove_latch scan_lockup_11_0
