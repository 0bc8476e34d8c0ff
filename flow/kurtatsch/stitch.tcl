# ------------------------------------------------------------------------------
# stitch.tcl  Top scan chains through the partition chains
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

source $::env(FLOW_DIR)/scan/trace.tcl

# Takes a pin off its constant and removes the tie cell once nothing else
# reads it.
proc untie {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  $term disconnect
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [$net getBTerms] eq {} && $driver ne "NULL"} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

proc term_net {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

proc port_bit {name index} {
  set port [[ord::get_db_block] findBTerm "$name\[$index\]"]
  if {$port eq "NULL"} {
    error "stitch: no port $name\[$index\]"
  }
  return $port
}

proc pin_bit {inst name index} {
  set iterm [$inst findITerm "$name\[$index\]"]
  if {$iterm eq "NULL"} {
    error "stitch: [$inst getName] has no pin $name\[$index\]"
  }
  return $iterm
}

# A lockup latch is clocked by the tree that launches into it, so the data
# it passes on waits for the low phase of that clock.
proc add_lockup {name data_net clock_net x y} {
  set latch [odb::dbInst_create [ord::get_db_block] $::lockup_master $name]
  [$latch findITerm D]   connect $data_net
  [$latch findITerm CLK] connect $clock_net
  set net [odb::dbNet_create [ord::get_db_block] "${name}_q"]
  [$latch findITerm Q] connect $net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $net
}

set ::lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
if {$::lockup_master eq "NULL"} {
  error "stitch: no cell $::env(SCAN_LOCKUP_CELL)"
}

# ------------------------------------------------------------------------------
# Chains and partitions
# ------------------------------------------------------------------------------

# Top chain k runs through chain k mod 10 of pipe k / 10, so each
# partition's chains start and end above their own partition.
set chains      [expr {$::env(SCAN_CHAINS)}]
set pipe_chains [expr {$::env(PIPE_SCAN_CHAINS)}]
set pipe_count  [expr {$::env(PIPE_COUNT)}]
if {$chains != $pipe_count * $pipe_chains} {
  error "stitch: $chains chains do not split into $pipe_count partitions of $pipe_chains"
}

set pipes {}
for {set index 0} {$index < $pipe_count} {incr index} {
  set pipe [$block findInst [format $::env(PIPE_INSTANCE) $index]]
  if {$pipe eq "NULL" || [[$pipe getMaster] getName] ne $::env(PIPE_MASTER)} {
    error "stitch: no partition [format $::env(PIPE_INSTANCE) $index]"
  }
  lappend pipes $pipe
}

# ------------------------------------------------------------------------------
# Top flops by place
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set domain_of([$inst getName]) $root
  lassign [inst_centre $inst] x y
  lappend flops [list $inst $x $y]
}
set total [llength $flops]

set roots {}
foreach name [array names domain_of] {
  dict incr roots $domain_of($name)
}
dict for {root count} $roots {
  puts "stitch: $count top flops on $root"
}

# A synchroniser's first stage is followed in its chain by its second, so
# that the first stage feeds nothing else. Left to placement order, one first
# stage at the top fed a lockup latch into another clock domain.
array set flop_by_name {}
foreach entry $flops {
  set flop_by_name([[lindex $entry 0] getName]) $entry
}
set partner_of [dict create]
set seconds    [dict create]
foreach name [array names flop_by_name] {
  if {![matches_any $name $::env(SCAN_NO_END)]} {
    continue
  }
  set second [string map $::env(SCAN_PAIR_MAP) $name]
  if {$second ne $name && [info exists flop_by_name($second)]} {
    dict set partner_of $name $second
    dict set seconds $second $name
  }
}
puts "stitch: [dict size $partner_of] synchroniser stages kept in pairs"

# West to east, one slice of about equal count for each chain. Within a
# slice the trees come one after the other, each walked from the partition's
# north edge up into the spine. The core_clk tree comes last, so that every
# chain ends on one of its flops, as the scan outputs are timed against
# core_clk.
set main_root [lindex [lsort -integer -decreasing -stride 2 -index 1 $roots] 0]
set units {}
foreach entry [lsort -integer -index 1 $flops] {
  set name [[lindex $entry 0] getName]
  if {[dict exists $seconds $name]} {
    continue
  }
  set unit [list $entry]
  if {[dict exists $partner_of $name]} {
    lappend unit $flop_by_name([dict get $partner_of $name])
  }
  lappend units $unit
}

set chain_lists {}
set start 0
set taken 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set target [expr {($total * ($chain + 1)) / $chains}]
  set slice {}
  while {$start < [llength $units] && ($taken < $target || $chain == $chains - 1)} {
    set unit [lindex $units $start]
    lappend slice $unit
    incr taken [llength $unit]
    incr start
  }

  set groups [dict create]
  foreach unit $slice {
    dict lappend groups $domain_of([[lindex $unit 0 0] getName]) $unit
  }
  set group_order {}
  foreach root [lsort [dict keys $groups]] {
    if {$root ne $main_root} {
      lappend group_order $root
    }
  }
  if {[dict exists $groups $main_root]} {
    lappend group_order $main_root
  }

  set members {}
  foreach root $group_order {
    foreach unit [lsort -integer -index {0 2} [dict get $groups $root]] {
      foreach entry $unit {
        lappend members [lindex $entry 0]
      }
    }
  }

  # A chain must not end on the first stage of a synchronizer, and the flop
  # moved to its end is none of a pair
  set end_index [expr {[llength $members] - 1}]
  while {$end_index >= 0} {
    set name [[lindex $members $end_index] getName]
    if {$end_index == [llength $members] - 1 && [dict exists $seconds $name]} {
      break
    }
    if {![matches_any $name $::env(SCAN_NO_END)] && ![dict exists $seconds $name]} {
      break
    }
    incr end_index -1
  }
  if {$end_index < 0} {
    error "stitch: chain $chain holds only flops that may not end a chain"
  }
  set end_flop [lindex $members $end_index]
  lappend chain_lists [concat [lreplace $members $end_index $end_index] [list $end_flop]]
}

# ------------------------------------------------------------------------------
# Connect
# ------------------------------------------------------------------------------

set report [open $::env(FLOW_STAGE_DIR)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set pipe       [lindex $pipes [expr {$chain / $pipe_chains}]]
  set pipe_chain [expr {$chain % $pipe_chains}]
  set members    [lindex $chain_lists $chain]

  # Top input into the partition chain
  set in_port [port_bit $::env(SCAN_IN) $chain]
  set in_net  [term_net $in_port [$in_port getName]]
  set pipe_in [pin_bit $pipe $::env(PIPE_SCAN_IN) $pipe_chain]
  untie $pipe_in
  $pipe_in connect $in_net

  # Partition chain out through a lockup clocked at the partition's clock pin
  set pipe_out   [pin_bit $pipe $::env(PIPE_SCAN_OUT) $pipe_chain]
  set net        [term_net $pipe_out "[$pipe getName]_scan_out_$pipe_chain"]
  set pipe_clock [[$pipe findITerm $::env(PIPE_CLOCK_PIN)] getNet]
  set box        [$pipe_out getBBox]
  set name       [format "scan_lockup_%d_0" $chain]
  set net        [add_lockup $name $net $pipe_clock [$box xMin] [expr {[$box yMax] + [flow_dbu 1.0]}]]
  set chain_lockups 1

  puts $report "chain $chain [$in_port getName]"
  puts $report "  partition [$pipe getName] chain $pipe_chain"
  puts $report "  lockup $name"

  set previous NULL
  foreach flop $members {
    set root $domain_of([$flop getName])
    if {$previous ne "NULL" && $domain_of([$previous getName]) ne $root} {
      lassign [inst_centre $previous] x y
      set name [format "scan_lockup_%d_%d" $chain $chain_lockups]
      set net  [add_lockup $name $net [[$previous findITerm CLK] getNet] $x $y]
      puts $report "  lockup $name"
      incr chain_lockups
    }
    [$flop findITerm SI] connect $net
    puts $report "  flop [$flop getName] $root"
    set net [term_net [$flop findITerm QN] "[$flop getName]_QN"]
    set previous $flop
  }

  # The output port was tied low until now
  set out_port [port_bit $::env(SCAN_OUT) $chain]
  untie $out_port
  $out_port connect $net

  puts $report "  [$out_port getName]"
  puts $report "  length [llength $members] top flops, lockups $chain_lockups"
  incr lockups $chain_lockups
}
close $report

global_connect
puts "stitch: $total top flops in $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}], $lockups lockup latches"
