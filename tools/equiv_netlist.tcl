# ------------------------------------------------------------------------------
# equiv_netlist.tcl  Netlist copy without scan-only ports and pins
# ------------------------------------------------------------------------------

lassign $argv in_file out_file outputs tied_pins open_pins

set channel [open $in_file r]
set text [read $channel]
close $channel

# ------------------------------------------------------------------------------
# Top-level outputs
# ------------------------------------------------------------------------------

if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> port_range]} {
  error "equiv_netlist: no module header in $in_file"
}
lassign $port_range first last
set kept {}
set removed 0
foreach port [split [string range $text $first $last] ,] {
  if {[string trim $port] in $outputs} {
    incr removed
  } else {
    lappend kept $port
  }
}
if {$removed != [llength $outputs]} {
  error "equiv_netlist: $in_file lacks some of the outputs $outputs"
}
set text [string replace $text $first $last [join $kept ,]]

foreach port $outputs {
  set pattern "(^|\n)(\\s*)output(\\s*(?:\\\[\\d+:\\d+\\\])?\\s*)$port\\s*;"
  if {![regsub $pattern $text "\\1\\2wire\\3$port;" text]} {
    error "equiv_netlist: no declaration of output $port"
  }
}

# ------------------------------------------------------------------------------
# Instance pins
# ------------------------------------------------------------------------------

# Each statement is handled alone, so that a tie costs no copy of the whole
# text. A tied pin keeps the width of its connection, one bit per element of
# a concatenation.
set tied_count 0
set open_count 0
set statements [split $text ";"]
set index 0
foreach statement $statements {
  if {![regexp {^\s*(\S+)\s+\S+\s*\(} $statement -> cell]} {
    incr index
    continue
  }
  set changed $statement
  foreach pin $tied_pins {
    set pattern "\\.$pin\\s*\\((\\s*\\{\[^\}\]*\\}\\s*|\[^()\]*)\\)"
    if {[regexp -indices $pattern $changed match connection]} {
      set value [string trim [string range $changed {*}$connection] " \n{}"]
      set width [llength [split $value ,]]
      set changed [string replace $changed {*}$match ".$pin\(${width}'b0\)"]
      incr tied_count
    }
  }
  foreach entry $open_pins {
    lassign [split $entry /] cell_pattern pin
    if {![string match $cell_pattern $cell]} {
      continue
    }
    if {[regsub "\\.$pin\\s*\\(\\s*\\)" $changed ".$pin\(1'b0\)" changed]} {
      incr open_count
    } elseif {![regexp "\\.$pin\\s*\\(" $changed]} {
      regsub {\(} $changed "(.$pin\(1'b0\), " changed
      incr open_count
    }
  }
  if {$changed ne $statement} {
    lset statements $index $changed
  }
  incr index
}
set text [join $statements ";"]
puts "equiv_netlist: $tied_count connections of \"$tied_pins\" and $open_count open pins of \"$open_pins\" tied to 0"

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
