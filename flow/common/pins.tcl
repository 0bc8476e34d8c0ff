# ------------------------------------------------------------------------------
# pins.tcl  Ordered pin groups on die edges
# ------------------------------------------------------------------------------

# Expands port names into bit names, lowest bit first.
proc flow_port_bits {names} {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set bit [$bterm getName]
      if {$bit eq $name} {
        lappend found [list -1 $bit]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $bit -> base index] && $base eq $name} {
        lappend found [list $index $bit]
      }
    }
    if {$found eq {}} {
      error "pins: no port named $name"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Keeps a group of ports together and in order on one stretch of an edge.
# The stretch is given in shares of the edge's length, from its west or
# south end.
proc flow_pin_group {edge from to names} {
  set die [[ord::get_db_block] getDieArea]
  if {$edge in {top bottom}} {
    set length [flow_um [$die dx]]
  } else {
    set length [flow_um [$die dy]]
  }
  set begin [format %.3f [expr {$from * $length}]]
  set end   [format %.3f [expr {$to * $length}]]
  set bits  [flow_port_bits $names]
  set_io_pin_constraint -pin_names $bits -region $edge:$begin-$end -group -order
  return [llength $bits]
}
