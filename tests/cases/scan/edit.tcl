# ------------------------------------------------------------------------------
# edit.tcl  Database edits shared by the bad scan cases
# ------------------------------------------------------------------------------

# Flops of one chain in order, traced as the chain check traces them
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      return $flops
    }
    lassign [lindex $sinks 0] kind term
    if {$kind eq "port"} {
      return $flops
    }
    set inst [$term getInst]
    if {$kind eq "partition"} {
      regexp {\[(\d+)\]$} [[$term getMTerm] getName] -> index
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      continue
    }
    if {$kind eq "flop"} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Q] getNet]
    }
  }
}

# Moves the scan input net of one flop to the flop some places later. The
# flops between then hang from an open input, off the chain.
proc bypass {chain position count} {
  set flops [chain_flops $chain]
  set from [[lindex $flops [expr {$position - $count}]] findITerm SI]
  set to   [[lindex $flops $position] findITerm SI]
  set net  [$from getNet]
  $from disconnect
  $to disconnect
  $to connect $net
  puts "edit: chain $chain skips $count flops before [[lindex $flops $position] getName]"
}

# Takes a latch out and joins its input net to the loads of its output
proc remove_latch {name} {
  set block [ord::get_db_block]
  set latch [$block findInst $name]
  if {$latch eq "NULL"} {
    error "edit: no latch $name"
  }
  set input  [[$latch findITerm D] getNet]
  set output [[$latch findITerm Q] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $latch} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $latch
  puts "edit: latch $name removed"
}
