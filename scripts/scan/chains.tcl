# ------------------------------------------------------------------------------
# chains.tcl  Scan chain tracing, chain file and chain checks
# ------------------------------------------------------------------------------

set failures 0

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-9s %s" $name $detail]
  } else {
    puts [format "FAIL  %-9s %s" $name $detail]
    incr ::failures
  }
}

# The first few entries of a list of faults, for a result line
proc sample {faults} {
  if {$faults eq {}} {
    return ""
  }
  return ": [join [lrange $faults 0 2] {; }][expr {[llength $faults] > 3 ? {; ...} : {}}]"
}

source $::env(FLOW_DIR)/scan/trace.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Kinds of instance that a chain can pass: scan flops, lockup latches,
# buffers and inverters that repair put on a scan net, and partitions
proc cell_kind {inst} {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {$cell eq $::env(CHAIN_PIPE_MASTER)} {
    return partition
  }
  if {[matches_any $cell $::env(CHAIN_FLOP_CELLS)]} {
    if {[$master findMTerm SI] ne "NULL"} {
      return flop
    }
    return plain
  }
  if {[matches_any $cell $::env(CHAIN_LATCH_CELLS)]} {
    return latch
  }
  if {[matches_any $cell $::env(CHAIN_INVERTER_CELLS)]} {
    return inverter
  }
  if {[matches_any $cell $::env(CHAIN_BUFFER_CELLS)]} {
    return buffer
  }
  return other
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A clock tree is named by the port or cell at its root. Buffers, inverters
# and clock gates stay inside one tree.
proc clock_tree {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return unclocked
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set key [$net getId]
    if {[info exists ::tree_of($key)]} {
      return $::tree_of($key)
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {$ports eq {}} {
        set tree "undriven:[$net getName]"
      } else {
        set tree "port:[[lindex $ports 0] getName]"
      }
      set ::tree_of($key) $tree
      return $tree
    }
    set source [$driver getInst]
    if {![matches_any [[$source getMaster] getName] $::env(CHAIN_CLOCK_PASS)]} {
      set tree "cell:[$source getName]"
      set ::tree_of($key) $tree
      return $tree
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "open:[$source getName]"
    }
    set net [$input getNet]
  }
  return "loop:[$net getName]"
}

# Scan inputs reached from a net, directly or through buffers and inverters.
# Each is a list of kind, terminal, inversion and the cells passed.
proc scan_sinks {start} {
  set found {}
  set queue [list [list $start 0 {}]]
  set seen [dict create]
  while {$queue ne {}} {
    set queue [lassign $queue entry]
    lassign $entry net inversion passed
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::env(CHAIN_OUT)\\\[*" [$bterm getName]]} {
        lappend found [list port $bterm $inversion $passed]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      switch [cell_kind $inst] {
        flop {
          if {$pin eq "SI"} {
            lappend found [list flop $iterm $inversion $passed]
          }
        }
        latch {
          if {$pin eq "D"} {
            lappend found [list latch $iterm $inversion $passed]
          }
        }
        partition {
          if {[regexp "^$::env(CHAIN_PIPE_IN)\\\[(\\d+)\\\]\$" $pin]} {
            lappend found [list partition $iterm $inversion $passed]
          }
        }
        buffer -
        inverter {
          set output [output_iterm $inst]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set step [expr {[cell_kind $inst] eq "inverter"}]
            lappend queue [list [$output getNet] [expr {$inversion ^ $step}] [concat $passed [list $inst]]]
          }
        }
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Partition chains
# ------------------------------------------------------------------------------

# Element lines of one partition chain, from the partition's own chain file
proc read_pipe_chains {path} {
  if {![file readable $path]} {
    error "cannot read the partition chain file $path"
  }
  set file [open $path]
  set chains [dict create]
  set verdict {}
  set chain {}
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+)$} $line -> chain]} {
      dict set chains $chain elements {}
    } elseif {[regexp {^  (flop|latch|buffer|inverter) +(\S+) +(\S+) +(\S+) +([01])$} $line -> kind name cell tree invert]} {
      dict with chains $chain {
        lappend elements [list $kind $name $cell $tree $invert]
      }
    } elseif {[regexp {^  (length|lockups|inversion) +(\d+)$} $line -> key value]} {
      dict set chains $chain $key $value
    } elseif {[regexp {^result (PASS|FAIL)$} $line -> result]} {
      set verdict $result
    }
  }
  close $file
  if {$verdict ne "PASS"} {
    error "the partition chain file $path has no passing result"
  }
  if {[dict size $chains] != $::env(CHAIN_PIPE_COUNT)} {
    error "the partition chain file $path holds [dict size $chains] chains, not $::env(CHAIN_PIPE_COUNT)"
  }
  return $chains
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

proc trace_chain {chain} {
  global block pipe_chains used_flops used_pipe_chains
  set faults {}
  set elements {}
  set in_name  "$::env(CHAIN_IN)\[$chain\]"
  set out_name "$::env(CHAIN_OUT)\[$chain\]"
  set in_port  [$block findBTerm $in_name]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    return [list {} [list "chain $chain has no input $in_name"] {}]
  }

  set net   [$in_port getNet]
  set where $in_name
  set end   {}
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      lappend faults "chain $chain is open after $where"
      break
    }
    if {[llength $sinks] > 1} {
      lappend faults "chain $chain forks after $where"
      break
    }
    lassign [lindex $sinks 0] kind term inversion passed
    foreach cell $passed {
      lappend elements [list [cell_kind $cell] [$cell getName] [[$cell getMaster] getName] - \
                          [expr {[cell_kind $cell] eq "inverter"}]]
    }

    if {$kind eq "port"} {
      set end [$term getName]
      if {$end ne $out_name} {
        lappend faults "chain $chain ends at $end, not $out_name"
      }
      break
    }

    set inst [$term getInst]
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {$kind eq "partition"} {
      regexp {\[(\d+)\]$} [[$term getMTerm] getName] -> pipe_chain
      set key "$name $pipe_chain"
      if {[dict exists $used_pipe_chains $key]} {
        lappend faults "chain $chain enters chain $pipe_chain of $name a second time"
        break
      }
      dict set used_pipe_chains $key $chain
      set inner [dict get $pipe_chains $pipe_chain]
      lappend elements [list partition "$name/$pipe_chain" $cell $name [dict get $inner inversion]]
      set out_term [$inst findITerm "$::env(CHAIN_PIPE_OUT)\[$pipe_chain\]"]
      if {$out_term eq "NULL" || [$out_term getNet] eq "NULL"} {
        lappend faults "chain $chain is open after $name/$::env(CHAIN_PIPE_OUT)\[$pipe_chain\]"
        break
      }
      set net   [$out_term getNet]
      set where "$name/$::env(CHAIN_PIPE_OUT)\[$pipe_chain\]"
      continue
    }

    if {[dict exists $used_flops $name]} {
      lappend faults "chain $chain reaches $name a second time, which chain [dict get $used_flops $name] holds"
      break
    }
    dict set used_flops $name $chain
    set output [expr {$kind eq "flop" ? [$inst findITerm QN] : [$inst findITerm Q]}]
    set invert [expr {$kind eq "flop"}]
    if {$output eq "NULL" && $kind eq "flop"} {
      set output [$inst findITerm Q]
      set invert 0
    }
    lappend elements [list $kind $name $cell [clock_tree $inst] $invert]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend faults "chain $chain is open after $name"
      break
    }
    set net   [$output getNet]
    set where $name
  }
  return [list $elements $faults $end]
}

# A chain with the partition chains it passes written out, so that the
# clock checks see every flop and latch in order
proc expand {elements} {
  global pipe_chains
  set flat {}
  foreach element $elements {
    lassign $element kind name cell tree invert
    if {$kind ne "partition"} {
      lappend flat $element
      continue
    }
    lassign [split $name /] instance pipe_chain
    foreach inner [dict get $pipe_chains $pipe_chain elements] {
      lassign $inner inner_kind inner_name inner_cell inner_tree inner_invert
      lappend flat [list $inner_kind "$instance/$inner_name" $inner_cell "$instance/$inner_tree" $inner_invert $instance]
    }
  }
  return $flat
}

# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

proc run {} {
  global block pipe_chains used_flops used_pipe_chains

  foreach file [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS) $::env(MACRO_LEFS) [list $::env(SCAN_DEF)]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $::env(SCAN_DEF)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $::env(CHAIN_LEVEL)} {
    error "$::env(SCAN_DEF) holds no design $::env(CHAIN_LEVEL)"
  }

  # Bad inputs of the test cases are made here, on the database just read
  if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    puts "chains: editing the database by $::env(SCAN_EDIT)"
    source $::env(SCAN_EDIT)
  }

  set pipe_chains [dict create]
  set pipes {}
  foreach inst [$block getInsts] {
    if {[cell_kind $inst] eq "partition"} {
      lappend pipes [$inst getName]
    }
  }
  if {$pipes ne {}} {
    set pipe_chains [read_pipe_chains $::env(SCAN_PIPE_CHAINS)]
  }

  # ----------------------------------------------------------------------------
  # Trace every chain
  # ----------------------------------------------------------------------------

  set used_flops       [dict create]
  set used_pipe_chains [dict create]
  set trace_faults     {}
  set chains           {}
  for {set chain 0} {$chain < $::env(CHAIN_COUNT)} {incr chain} {
    lassign [trace_chain $chain] elements faults end
    lappend trace_faults {*}$faults
    lappend chains [list $elements $end [expr {$faults eq {}}]]
  }
  set extra [$block findBTerm "$::env(CHAIN_IN)\[$::env(CHAIN_COUNT)\]"]
  if {$extra ne "NULL"} {
    lappend trace_faults "port [$extra getName] is beyond the $::env(CHAIN_COUNT) chains"
  }
  result [expr {$trace_faults eq {}}] trace \
    "$::env(CHAIN_COUNT) chains from $::env(CHAIN_IN) to $::env(CHAIN_OUT), [llength $trace_faults] faults[sample $trace_faults]"

  # ----------------------------------------------------------------------------
  # Figures of each chain
  # ----------------------------------------------------------------------------

  set figures {}
  set lockup_faults {}
  set hop_faults {}
  for {set chain 0} {$chain < $::env(CHAIN_COUNT)} {incr chain} {
    lassign [lindex $chains $chain] elements end complete
    set flat [expand $elements]
    set length    0
    set lockups   0
    set inversion 0
    foreach element $flat {
      lassign $element kind name cell tree invert
      incr length  [expr {$kind eq "flop"}]
      incr lockups [expr {$kind eq "latch"}]
      set inversion [expr {$inversion ^ $invert}]
    }
    set own_lockups [llength [lsearch -all -index 0 $elements latch]]
    lappend figures [list $length $lockups $inversion $own_lockups $complete]

    # A flop that captures from another clock tree needs a latch between,
    # and the first such latch must be clocked by the launching tree.
    set previous {}
    set latches  {}
    foreach element $flat {
      lassign $element kind name cell tree invert
      if {$kind eq "latch"} {
        lappend latches $tree
        continue
      }
      if {$kind ne "flop"} {
        continue
      }
      if {$previous ne {} && [lindex $previous 3] ne $tree} {
        if {$latches eq {}} {
          lappend lockup_faults "chain $chain goes from [lindex $previous 1] on [lindex $previous 3] to $name on $tree without a lockup latch"
        } elseif {[lindex $latches 0] ne [lindex $previous 3]} {
          lappend lockup_faults "chain $chain has a lockup after [lindex $previous 1] clocked by [lindex $latches 0], not [lindex $previous 3]"
        }
      }
      set previous $element
      set latches  {}
    }

    # Each hop between a partition and the top passes a lockup latch. At the
    # partition that is the last element before its output.
    if {$complete && $pipes eq {}} {
      set last_flop [lindex [lsearch -all -index 0 $flat flop] end]
      if {$last_flop eq {}} {
        set last_flop -1
      }
      set tail [lrange $flat [expr {$last_flop + 1}] end]
      set tail_latches [lsearch -all -inline -index 0 $tail latch]
      if {$last_flop < 0 || $tail_latches eq {}} {
        lappend hop_faults "chain $chain leaves the partition without a lockup latch"
      } elseif {[lindex $tail_latches 0 3] ne [lindex $flat $last_flop 3]} {
        lappend hop_faults "chain $chain leaves the partition through a latch on [lindex $tail_latches 0 3], not [lindex $flat $last_flop 3]"
      }
    }
    if {$complete && $pipes ne {}} {
      for {set index 0} {$index < [llength $flat]} {incr index} {
        set element [lindex $flat $index]
        if {[llength $element] < 6 || [lindex $element 0] ne "flop"} {
          continue
        }
        set next [lindex $flat [expr {$index + 1}]]
        if {[llength $next] >= 6 && [lindex $next 5] eq [lindex $element 5]} {
          continue
        }
        set latched 0
        foreach after [lrange $flat [expr {$index + 1}] end] {
          if {[lindex $after 0] eq "latch"} {
            set latched 1
          }
          if {[lindex $after 0] eq "flop"} {
            break
          }
        }
        if {!$latched} {
          lappend hop_faults "chain $chain leaves [lindex $element 5] after [lindex $element 1] without a lockup latch"
        }
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Lengths
  # ----------------------------------------------------------------------------

  set lengths  [lmap figure $figures {lindex $figure 0}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set too_long {}
  for {set chain 0} {$chain < [llength $lengths]} {incr chain} {
    if {[lindex $lengths $chain] > $::env(CHAIN_MAX_LENGTH)} {
      lappend too_long "chain $chain has [lindex $lengths $chain]"
    }
  }
  result [expr {$too_long eq {}}] length \
    "longest chain $longest flops, at most $::env(CHAIN_MAX_LENGTH)[sample $too_long]"

  set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
  result [expr {$longest > 0 && $spread <= $::env(CHAIN_SPREAD)}] balance \
    [format "%d to %d flops, spread %.2f%% of the longest, at most %.1f%%" \
       $shortest $longest [expr {100 * $spread}] [expr {100 * $::env(CHAIN_SPREAD)}]]

  # ----------------------------------------------------------------------------
  # Lockup latches
  # ----------------------------------------------------------------------------

  set latch_count [tcl::mathop::+ 0 {*}[lmap figure $figures {lindex $figure 1}]]
  result [expr {$lockup_faults eq {}}] lockups \
    "$latch_count lockup latches, [llength $lockup_faults] crossings without one[sample $lockup_faults]"
  result [expr {$hop_faults eq {}}] hops \
    "[expr {$pipes eq {} ? $::env(CHAIN_COUNT) : [dict size $used_pipe_chains]}] partition hops, [llength $hop_faults] without a lockup latch[sample $hop_faults]"

  # ----------------------------------------------------------------------------
  # Every flop on one chain
  # ----------------------------------------------------------------------------

  set loose {}
  set plain {}
  set stray {}
  set flop_count 0
  foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind eq "flop"} {
      incr flop_count
      if {![dict exists $used_flops [$inst getName]]} {
        lappend loose [$inst getName]
      }
    } elseif {$kind eq "plain"} {
      lappend plain [$inst getName]
    } elseif {$kind eq "latch" && ![dict exists $used_flops [$inst getName]]} {
      lappend stray [$inst getName]
    }
  }
  set unused {}
  foreach pipe $pipes {
    for {set pipe_chain 0} {$pipe_chain < $::env(CHAIN_PIPE_COUNT)} {incr pipe_chain} {
      if {![dict exists $used_pipe_chains "$pipe $pipe_chain"]} {
        lappend unused "$pipe chain $pipe_chain"
      }
    }
  }
  set coverage_faults [concat \
    [lmap name $loose {string cat "scan flop $name on no chain"}] \
    [lmap name $plain {string cat "flop $name without scan"}] \
    [lmap name $stray {string cat "latch $name on no chain"}] \
    [lmap name $unused {string cat "$name on no top chain"}]]
  result [expr {$coverage_faults eq {}}] coverage \
    "$flop_count scan flops, [llength $loose] on no chain, [llength $plain] without scan, [llength $stray] latches and [llength $unused] partition chains unused[sample $coverage_faults]"
  foreach fault $coverage_faults {
    puts "  $fault"
  }

  # ----------------------------------------------------------------------------
  # Port edge
  # ----------------------------------------------------------------------------

  set die [$block getDieArea]
  set off_edge {}
  set port_count 0
  foreach bterm [$block getBTerms] {
    if {![matches_any [$bterm getName] $::env(CHAIN_EDGE_PORTS)]} {
      continue
    }
    incr port_count
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {$boxes eq {}} {
      lappend off_edge "[$bterm getName] is not placed"
      continue
    }
    foreach box $boxes {
      set on_edge [switch $::env(CHAIN_PORT_EDGE) {
        west  {expr {[$box xMin] <= [$die xMin]}}
        east  {expr {[$box xMax] >= [$die xMax]}}
        south {expr {[$box yMin] <= [$die yMin]}}
        north {expr {[$box yMax] >= [$die yMax]}}
      }]
      if {!$on_edge} {
        lappend off_edge "[$bterm getName] at ([$box xMin] [$box yMin])"
        break
      }
    }
  }
  result [expr {$port_count > 0 && $off_edge eq {}}] ports \
    "$port_count scan and test ports, [llength $off_edge] off the $::env(CHAIN_PORT_EDGE) edge[sample $off_edge]"

  # ----------------------------------------------------------------------------
  # Chain file
  # ----------------------------------------------------------------------------

  set file [open $::env(SCAN_CHAIN_FILE).new w]
  puts $file "# Scan chains of $::env(CHAIN_LEVEL), traced from $::env(SCAN_DEF)"
  puts $file "# Element columns: kind, instance, cell, clock tree, 1 where it inverts"
  puts $file "design $::env(CHAIN_LEVEL)"
  puts $file "chains $::env(CHAIN_COUNT)"
  for {set chain 0} {$chain < $::env(CHAIN_COUNT)} {incr chain} {
    lassign [lindex $chains $chain] elements end complete
    lassign [lindex $figures $chain] length lockups inversion own_lockups
    puts $file ""
    puts $file "chain $chain"
    puts $file [format "  %-10s %s" scan_in "$::env(CHAIN_IN)\[$chain\]"]
    puts $file [format "  %-10s %s" scan_out [expr {$end eq {} ? "none" : $end}]]
    puts $file [format "  %-10s %d" length $length]
    puts $file [format "  %-10s %d" lockups $lockups]
    puts $file [format "  %-10s %d" inversion $inversion]
    foreach element $elements {
      lassign $element kind name cell tree invert
      puts $file [format "  %-10s %s %s %s %d" $kind $name $cell $tree $invert]
    }
  }
  puts $file ""
  puts $file "result [expr {$::failures == 0 ? {PASS} : {FAIL}}]"
  close $file
  file rename -force $::env(SCAN_CHAIN_FILE).new $::env(SCAN_CHAIN_FILE)

  puts ""
  puts [format "%-6s %7s %8s %10s" chain length lockups inversion]
  for {set chain 0} {$chain < $::env(CHAIN_COUNT)} {incr chain} {
    lassign [lindex $figures $chain] length lockups inversion
    puts [format "%-6d %7d %8d %10d" $chain $length $lockups $inversion]
  }
  puts ""
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[catch run message]} {
  puts "FAIL  inputs    cannot run: $message"
  exit 1
}
if {$failures > 0} {
  puts "chains: $::env(CHAIN_LEVEL) FAIL, $failures checks failed, chain file $::env(SCAN_CHAIN_FILE)"
  exit 1
}
puts "chains: $::env(CHAIN_LEVEL) PASS, chain file $::env(SCAN_CHAIN_FILE)"
exit 0
