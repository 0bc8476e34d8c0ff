# ------------------------------------------------------------------------------
# uneven.tcl  Partition chain 0 twelve flops short
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] edit.tcl]
bypass 0 100 12
