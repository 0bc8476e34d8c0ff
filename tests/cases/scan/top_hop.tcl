# ------------------------------------------------------------------------------
# top_hop.tcl  Top chain 0 leaving partition u_pipe0 without any latch
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] edit.tcl]

# Top latch after the partition pin
set block [ord::get_db_block]
set pipe_out [[$block findInst u_pipe0] findITerm "scan_out\[0\]"]
set latch {}
foreach iterm [[$pipe_out getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    set latch [[$iterm getInst] getName]
  }
}
remove_latch $latch

# Partition chain file without the last latch of chain 0
set copy [file rootname $::env(SCAN_CHAIN_FILE)]_pipe.txt
set source [open $::env(SCAN_PIPE_CHAINS)]
set lines [split [read $source] \n]
close $source
set start [lsearch -exact $lines "chain 0"]
set stop  [lsearch -exact -start [expr {$start + 1}] $lines ""]
set last  [lindex [lsearch -all -regexp [lrange $lines $start $stop] {^  latch }] end]
set lines [lreplace $lines [expr {$start + $last}] [expr {$start + $last}]]
set target [open $copy w]
puts -nonewline $target [join $lines \n]
close $target
set ::env(SCAN_PIPE_CHAINS) $copy
puts "edit: partition chain 0 read from $copy, without its last latch"
