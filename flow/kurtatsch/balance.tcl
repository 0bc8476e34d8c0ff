# ------------------------------------------------------------------------------
# balance.tcl  Core trunk taps evened out after the local trees
# ------------------------------------------------------------------------------

# Each tap's tree is built on its own, so their depths differ (four to seven
# levels), and the trunk's halves differ by their loads. The port registers
# then spread 52 ps from the mean at SS against 41.65 ps. Each tap's delay
# chain is set so that the mean clock arrival of its registers meets the
# mean of all the core clock's registers.
set block [ord::get_db_block]
unset_dont_touch [get_cells trunk_*]
estimate_parasitics -placement

proc balance_arrival {pin_name} {
  set text [sta::with_output_to_variable report {report_arrival -scene slow -digits 4 [get_pins $pin_name]}]
  if {![regexp {\^\) r [-\d.]+:([-\d.]+)} $report match late]} {
    error "balance: no arrival at $pin_name"
  }
  return $late
}

# Register clock pins below a net, through buffers, inverters and gates
proc balance_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master] || [string match HB* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# ------------------------------------------------------------------------------
# Mean arrival of each tap's registers
# ------------------------------------------------------------------------------

set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^trunk_plain_(\d+)$} [$inst getName] match index]} {
    lappend taps $index
  }
}
set taps [lsort -integer $taps]

proc balance_means {taps} {
  set block [ord::get_db_block]
  set means {}
  set total 0.0
  set count 0
  foreach index $taps {
    set net   [[[$block findInst trunk_plain_$index] findITerm Y] getNet]
    set sum   0.0
    set sinks [balance_sinks $net]
    foreach pin $sinks {
      set sum [expr {$sum + [balance_arrival $pin]}]
    }
    dict set means $index [expr {$sum / [llength $sinks]}]
    set total [expr {$total + $sum}]
    incr count [llength $sinks]
  }
  list $means [expr {$total / $count}]
}

lassign [balance_means $taps] means target
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
puts [format "balance: %d taps, mean %.1f ps, tap means spread over %.1f ps" [llength $taps] $target $spread]

# ------------------------------------------------------------------------------
# Delay of each chain
# ------------------------------------------------------------------------------

# Chains of up to two delay cells, measured in place on the first tap
set probe [$block findInst trunk_delay_[lindex $taps 0]_0]
set probe_master [[$probe getMaster] getName]
set cell_delays {}
foreach master $::env(BALANCE_DELAY_CELLS) {
  replace_cell [$probe getName] $master
  estimate_parasitics -placement
  dict set cell_delays $master [expr {[balance_arrival trunk_plain_[lindex $taps 0]/A] \
                                      - [balance_arrival [$probe getName]/A]}]
}
replace_cell [$probe getName] $probe_master
estimate_parasitics -placement
set base [dict get $cell_delays $probe_master]
puts "balance: delay cells [dict map {master delay} $cell_delays {format %.1f $delay}]"

set chains [list [list {} 0.0]]
foreach first $::env(BALANCE_DELAY_CELLS) {
  lappend chains [list [list $first] [dict get $cell_delays $first]]
  foreach second $::env(BALANCE_DELAY_CELLS) {
    lappend chains [list [list $first $second] [expr {[dict get $cell_delays $first] + [dict get $cell_delays $second]}]]
  }
}

# ------------------------------------------------------------------------------
# New chains
# ------------------------------------------------------------------------------

foreach index $taps {
  set wanted [expr {$base + $target - [dict get $means $index]}]
  set best {}
  set best_error 0
  foreach chain $chains {
    set error [expr {abs([lindex $chain 1] - $wanted)}]
    if {$best eq {} || $error < $best_error} {
      set best $chain
      set best_error $error
    }
  }
  set cells [lindex $best 0]

  # The chain is rebuilt between the tap and its plain buffer
  set tap   [$block findInst trunk_tap_$index]
  set plain [$block findInst trunk_plain_$index]
  set box   [$plain getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set input [$plain findITerm A]
  $input disconnect
  foreach stage {0 1} {
    set cell [$block findInst trunk_delay_${index}_$stage]
    if {$cell ne "NULL"} {
      set net [[$cell findITerm Y] getNet]
      odb::dbInst_destroy $cell
      if {$net ne "NULL" && [$net getName] ne [[[$tap findITerm Y] getNet] getName]} {
        odb::dbNet_destroy $net
      }
    }
  }
  set net [[$tap findITerm Y] getNet]
  set stage 0
  foreach master $cells {
    set net [trunk_buffer trunk_delay_${index}_$stage $master $net $x $y]
    incr stage
  }
  $input connect $net
  puts [format "balance: tap %d at %+.1f ps from the mean gets %s" $index \
          [expr {[dict get $means $index] - $target}] [expr {[llength $cells] ? [join $cells {, }] : "no delay cell"}]]
}
detailed_placement
set_dont_touch [get_cells trunk_*]
estimate_parasitics -placement

lassign [balance_means $taps] means after
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
puts [format "balance: mean %.1f ps after, tap means spread over %.1f ps" $after $spread]
