# ------------------------------------------------------------------------------
# move_si.tcl  Netlist copy with one scan input moved back a flop
# ------------------------------------------------------------------------------

# tclsh move_si.tcl NETLIST CHAIN_FILE CHAIN POSITION COPY
#
# The flop at POSITION of CHAIN takes the scan input net of the flop before
# it, so that flop leaves the chain and the chain is one flop shorter.

lassign $argv netlist_path chain_path chain position copy_path
if {[llength $argv] != 5} {
  puts stderr "usage: tclsh move_si.tcl NETLIST CHAIN_FILE CHAIN POSITION COPY"
  exit 2
}

# Flops of the chain, in order
set file [open $chain_path]
set flops {}
set inside 0
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+)$} $line -> number]} {
    set inside [expr {$number == $chain}]
  } elseif {$inside && [regexp {^  flop +(\S+)} $line -> name]} {
    lappend flops [string map {\\ {}} $name]
  }
}
close $file
if {$position < 1 || $position >= [llength $flops]} {
  puts stderr "move_si: chain $chain has no flop $position"
  exit 1
}

set file [open $netlist_path]
set text [read $file]
close $file

# Start and end of the SI net name of one instance
proc si_range {text name} {
  set start [string first "\\$name " $text]
  if {$start < 0} {
    set start [string first " $name (" $text]
  }
  if {$start < 0} {
    error "move_si: no instance $name"
  }
  set end [string first ";" $text $start]
  set pin [string first ".SI(" $text $start]
  if {$pin < 0 || $pin > $end} {
    error "move_si: $name has no SI pin"
  }
  set first [expr {$pin + 4}]
  set last  [expr {[string first ")" $text $first] - 1}]
  return [list $first $last]
}

set before [lindex $flops [expr {$position - 1}]]
set moved  [lindex $flops $position]
lassign [si_range $text $before] first last
set net [string range $text $first $last]
lassign [si_range $text $moved] first last
puts "move_si: $moved takes SI [string trim $net], the scan input of $before"
set text [string replace $text $first $last $net]

set file [open $copy_path w]
puts -nonewline $file $text
close $file
