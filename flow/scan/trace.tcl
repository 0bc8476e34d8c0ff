# ------------------------------------------------------------------------------
# trace.tcl  Instance positions, name patterns and clock roots
# ------------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A flop's clock tree is named by the port or cell that roots it. Buffers,
# inverters and clock gates stay within one tree; the test clock
# multiplexers of the ring and TCK domains start trees of their own.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {$ports eq {}} {
        return "undriven:[$net getName]"
      }
      return "port:[[lindex $ports 0] getName]"
    }
    set inst [$driver getInst]
    if {![matches_any [[$inst getMaster] getName] $::env(SCAN_CLOCK_PASS)]} {
      return "cell:[$inst getName]"
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  error "stitch: clock trace from [$net getName] does not end"
}
