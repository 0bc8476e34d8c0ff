# ------------------------------------------------------------------------------
# fork.tcl  Two partition flops on one scan input net
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] edit.tcl]
set taken [[lindex [chain_flops 1] 50] findITerm SI]
set net   [[lindex [chain_flops 0] 50] findITerm SI]
$taken disconnect
$taken connect [$net getNet]
