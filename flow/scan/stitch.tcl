# ------------------------------------------------------------------------------
# stitch.tcl  Scan chains ordered by placement, with lockup latches
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

source $::env(FLOW_DIR)/scan/trace.tcl

proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# A U through one strip: down its western half, back up its eastern half,
# so that both ends of a chain lie near the north edge and its pins.
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[inst_centre $flop]}]]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up   [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $down $up] {lindex $entry 0}
}

# ------------------------------------------------------------------------------
# Scan flops by clock tree
# ------------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
  set domain_of([$inst getName]) $root
}

set chains [expr {$::env(SCAN_CHAINS)}]
set total 0
dict for {root flops} $domains {
  puts "stitch: [llength $flops] flops on $root"
  incr total [llength $flops]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# Lengths differ by one flop at most.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}

# The largest tree is cut by x into one strip a chain. Every other tree joins
# the chain whose strip holds its centre, as one block, and that strip gives
# up as many flops of the largest tree.
set main_root {}
dict for {root flops} $domains {
  if {$main_root eq {} || [llength $flops] > [llength [dict get $domains $main_root]]} {
    set main_root $root
  }
}
set main_flops [lsort -integer -index 1 [lmap flop [dict get $domains $main_root] {list $flop {*}[inst_centre $flop]}]]

set blocks [dict create]
dict for {root flops} $domains {
  if {$root eq $main_root} {
    continue
  }
  set centre [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex [inst_centre $flop] 0}]] / [llength $flops]}]
  set rank 0
  while {$rank < [llength $main_flops] - 1 && [lindex $main_flops $rank 1] < $centre} {
    incr rank
  }
  set chain [expr {min($chains - 1, $rank * $chains / [llength $main_flops])}]
  dict lappend blocks $chain $flops
  lset lengths $chain [expr {[lindex $lengths $chain] - [llength $flops]}]
  if {[lindex $lengths $chain] < 2} {
    error "stitch: the [llength $flops] flops on $root do not fit in chain $chain"
  }
}

# Each strip is walked as a U. A block is walked as a U of its own and goes
# in where it adds the least wire, away from the chain's ends, so that its
# tree is entered and left once, each time through a lockup latch.
set chain_lists {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set quota   [lindex $lengths $chain]
  set members [strip_order [lmap entry [lrange $main_flops $first [expr {$first + $quota - 1}]] {lindex $entry 0}]]
  incr first $quota

  if {[dict exists $blocks $chain]} {
    foreach flops [dict get $blocks $chain] {
      set block_order [strip_order $flops]
      set head [lindex $block_order 0]
      set tail [lindex $block_order end]
      set best_index 1
      set best_cost  inf
      for {set index 1} {$index < [llength $members] - 1} {incr index} {
        set before [lindex $members [expr {$index - 1}]]
        set after  [lindex $members $index]
        set cost [expr {[distance $before $head] + [distance $tail $after] - [distance $before $after]}]
        if {$cost < $best_cost} {
          set best_cost  $cost
          set best_index $index
        }
      }
      set members [linsert $members $best_index {*}$block_order]
    }
  }

  # A chain must not end on the first stage of a synchronizer, so such a flop
  # changes place with the last one that is not.
  set end_index [expr {[llength $members] - 1}]
  while {$end_index >= 0 && [matches_any [[lindex $members $end_index] getName] $::env(SCAN_NO_END)]} {
    incr end_index -1
  }
  if {$end_index < 0} {
    error "stitch: chain $chain holds only flops that may not end a chain"
  }
  set end_flop [lindex $members $end_index]
  set members [concat [lreplace $members $end_index $end_index] [list $end_flop]]
  lappend chain_lists $members
}

# ------------------------------------------------------------------------------
# Connect
# ------------------------------------------------------------------------------

set ::lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
if {$::lockup_master eq "NULL"} {
  error "stitch: no cell $::env(SCAN_LOCKUP_CELL)"
}

proc port_bit {name index} {
  set port [[ord::get_db_block] findBTerm "$name\[$index\]"]
  if {$port eq "NULL"} {
    error "stitch: no port $name\[$index\]"
  }
  return $port
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A lockup latch is clocked by the tree that launches into it, so the data
# it passes on waits for the low phase of that clock.
proc add_lockup {chain count data_net clock_net near} {
  set name [format "scan_lockup_%d_%d" $chain $count]
  set latch [odb::dbInst_create [ord::get_db_block] $::lockup_master $name]
  [$latch findITerm D]   connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set net [odb::dbNet_create [ord::get_db_block] "${name}_q"]
  [$latch findITerm Q] connect $net
  lassign [inst_centre $near] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $net
}

set report [open $::env(FLOW_STAGE_DIR)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_lists $chain]
  set in_port [port_bit $::env(SCAN_IN) $chain]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_port getName]]
    $in_port connect $net
  }

  set previous NULL
  set chain_lockups 0
  puts $report "chain $chain [$in_port getName]"
  foreach flop $members {
    set root $domain_of([$flop getName])
    if {$previous ne "NULL" && $domain_of([$previous getName]) ne $root} {
      set net [add_lockup $chain $chain_lockups $net [[$previous findITerm CLK] getNet] $previous]
      puts $report "  lockup scan_lockup_${chain}_$chain_lockups"
      incr chain_lockups
    }
    [$flop findITerm SI] connect $net
    puts $report "  flop [$flop getName] $root"
    set net [output_net $flop QN]
    set previous $flop
  }

  # The hop from the partition to the top crosses trees too
  set net [add_lockup $chain $chain_lockups $net [[$previous findITerm CLK] getNet] $previous]
  puts $report "  lockup scan_lockup_${chain}_$chain_lockups"
  incr chain_lockups

  # The port was tied low until now
  set out_port [port_bit $::env(SCAN_OUT) $chain]
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    set drivers [$tie_net getITerms]
    if {[llength $drivers] == 1 && [[lindex $drivers 0] isOutputSignal] && [$tie_net getBTerms] eq {}} {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  $out_port connect $net

  # The sign-off wants a buffer at every port, and the latch is logic
  flow_port_buffer $out_port $::env(SCAN_PORT_BUFFER) [format "scan_out_buffer_%d" $chain]
  puts $report "  buffer scan_out_buffer_$chain"
  puts $report "  [$out_port getName]"
  puts $report "  length [llength $members] lockups $chain_lockups"
  puts "stitch: chain $chain with [llength $members] flops and $chain_lockups lockups"
  incr lockups $chain_lockups
}
close $report

global_connect
puts "stitch: $total flops in $chains chains, $lockups lockup latches"
