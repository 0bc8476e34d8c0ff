# ------------------------------------------------------------------------------
# top_uneven.tcl  Top chain 10 twenty flops short
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] edit.tcl]
bypass 10 120 20
