# ------------------------------------------------------------------------------
# hold_groups.tcl  Top hold buffers by endpoint group
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load.tcl

proc fail {message} {
  puts "hold groups: FAIL $message"
  exit 1
}

# Groups in table order, the shared ones last
proc ordered {groups} {
  set known {pair_fifo lane_fifo partition scan sync repeater other}
  set result {}
  foreach group $known {
    if {$group in $groups} {
      lappend result $group
    }
  }
  foreach group [lsort $groups] {
    if {$group ni $known} {
      lappend result $group
    }
  }
  return $result
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set db_file   build/flow/kurtatsch/final/kurtatsch.odb
set spef_file build/signoff/kurtatsch/parasitics/FF.spef
set out_dir   build/check/hold-groups
if {[info exists ::env(HOLD_GROUPS_DB)]}   { set db_file   $::env(HOLD_GROUPS_DB) }
if {[info exists ::env(HOLD_GROUPS_SPEF)]} { set spef_file $::env(HOLD_GROUPS_SPEF) }
if {[info exists ::env(HOLD_GROUPS_OUT)]}  { set out_dir   $::env(HOLD_GROUPS_OUT) }

if {![file isfile $db_file]} {
  fail "no database $db_file"
}
if {![file isfile $spef_file]} {
  fail "no parasitics $spef_file"
}
file mkdir $out_dir/paths

# Scenes of every mode at FF, mission mode first
set test_modes {bist capture shift}
if {[info exists ::env(FLOW_TEST_MODES)]} {
  set test_modes $::env(FLOW_TEST_MODES)
}
set modes [concat func $test_modes]
set scenes [dict create func fast]
foreach mode $test_modes {
  dict set scenes $mode ${mode}_fast
}

# A mode needs a buffer when the worst hold path through it would miss,
# with the cell delay of every hold buffer on that path taken out. The
# slack keeps the 8 ps hold uncertainty of the constraints.
set need_slack 0.0

# ------------------------------------------------------------------------------
# Views and database
# ------------------------------------------------------------------------------

# The database is opened as a flow stage opens it, with the flow's mission
# mode constraints and timing settings
if {[file tail $db_file] ne "$::env(FLOW_TOP).odb"} {
  fail "the database $db_file is not a $::env(FLOW_TOP) stage database"
}
set_thread_count 2
set ::clock_tree_built 1
set ::env(FLOW_LEVEL_DIR) [file dirname [file dirname $db_file]]
flow_open_corners [file tail [file dirname $db_file]]
set_propagated_clock [all_clocks]

# Hold buffers
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  fail "no hold buffers (hold*) in $db_file"
}
puts "hold groups: [llength $buffers] hold buffers in $db_file"

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

flow_add_modes $test_modes

# Sign-off writes one extraction for both corners, so the slow scenes read
# the same file and only the fast ones are reported.
read_spef $spef_file

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# The cone runs through buffers and logic and stops at every input of a
# register, latch or clock gate other than its clock, at the partitions'
# pins and at the output ports.
proc net_endpoints {net} {
  set key [$net getName]
  if {[dict exists $::net_ends $key]} {
    return [dict get $::net_ends $key]
  }
  dict set ::net_ends $key {}
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend ends [list partition [$inst getName] $pin]
    } elseif {[$master isSequential]} {
      if {$pin ne "CLK"} {
        lappend ends [list register [$inst getName] $pin]
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[net_endpoints [$output getNet]]
        }
      }
    }
  }
  set ends [lsort -unique $ends]
  dict set ::net_ends $key $ends
  return $ends
}

proc endpoint_group {end} {
  lassign $end kind name pin
  if {$kind eq "port"} {
    if {[string match scan_out* $name]} {
      return scan
    }
    return other
  }
  if {$pin in {SI SE} || [string match scan_lockup* $name] || ($kind eq "partition" && [string match scan_* $pin])} {
    return scan
  }
  if {$kind eq "partition"} {
    return partition
  }
  if {[string match *u_pair_fifo* $name]} {
    return pair_fifo
  }
  if {[string match *u_lane_fifo* $name]} {
    return lane_fifo
  }
  if {[string match -nocase *sync* $name]} {
    return sync
  }
  if {[regexp {repeater|(^|[._])rep} $name]} {
    return repeater
  }
  return other
}

# Unit of an endpoint in the "other" group, as the first u_ name in it
proc endpoint_unit {end} {
  lassign $end kind name
  if {$kind eq "port"} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  if {[regexp {(?:^|\.)(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  regsub {\[.*$} [lindex [split $name .] 0] {} unit
  return $unit
}

set net_ends [dict create]
set buffer_group [dict create]
set buffer_ends  [dict create]
set other_units  [dict create]
foreach inst $buffers {
  set ends {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ends {*}[net_endpoints [$iterm getNet]]
    }
  }
  set groups {}
  set units  {}
  foreach end $ends {
    set group [endpoint_group $end]
    if {$group ni $groups} {
      lappend groups $group
    }
    if {$group eq "other" && [endpoint_unit $end] ni $units} {
      lappend units [endpoint_unit $end]
    }
  }
  foreach unit $units {
    dict incr other_units $unit
  }
  set groups [ordered $groups]
  switch [llength $groups] {
    0       { set group none }
    1       { set group [lindex $groups 0] }
    default { set group shared:[join $groups +] }
  }
  dict set buffer_group [$inst getName] $group
  dict set buffer_ends  [$inst getName] $ends
}

# ------------------------------------------------------------------------------
# Hold slack by mode
# ------------------------------------------------------------------------------

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}

proc worst_end {pins scene} {
  set worst {}
  foreach end [find_timing_paths -path_delay min -through [get_pins $pins] -scenes $scene -group_path_count 1] {
    if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Cell delays of the hold buffers on a path, each from its input point
proc hold_delay {end} {
  set delay 0.0
  set previous {}
  foreach point [get_property $end points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous ne {} && [string match hold* [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $delay
}

set buffer_slack [dict create]
set bare_slack   [dict create]
foreach inst $buffers {
  set pin [output_pin $inst]
  foreach mode $modes {
    set end [worst_end $pin [dict get $scenes $mode]]
    set slack {}
    set bare  {}
    if {$end ne {}} {
      set slack [get_property $end slack]
      set bare  [expr {$slack - [hold_delay $end]}]
    }
    dict set buffer_slack [$inst getName] $mode $slack
    dict set bare_slack   [$inst getName] $mode $bare
  }
}

# ------------------------------------------------------------------------------
# Worst mission path of each group
# ------------------------------------------------------------------------------

# Launch arrival is read at the startpoint's clock pin, or for a port at the
# clock line ahead of its input delay, and capture arrival at the line before
# the uncertainty, so the skew is what the report itself shows.
proc path_clocks {report start_name} {
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set launch  {}
  set capture {}
  set section launch
  set previous {}
  foreach line $lines {
    set fields [regexp -all -inline {\S+} $line]
    set edge [lsearch -regexp $fields {^[\^v]$}]
    set time [expr {$edge > 0 ? [lindex $fields $edge-1] : {}}]
    set pin  [expr {$edge > 0 ? [lindex $fields $edge+1] : {}}]
    if {[string match "*data arrival time*" $line]} {
      set section capture
    } elseif {$section eq "launch" && $launch eq {}} {
      if {[string match "*input external delay*" $line]} {
        set launch $previous
      } elseif {$pin eq $start_name} {
        set launch $time
      }
    } elseif {$section eq "capture" && $capture eq {} && [string match "*clock uncertainty*" $line]} {
      set capture $previous
    }
    if {$time ne {}} {
      set previous $time
    }
  }
  list $launch $capture
}

set groups [ordered [lsort -unique [dict values $buffer_group]]]

set cell_area [flow_cell_area]
set rows {}
foreach group $groups {
  set count 0
  set area  0.0
  set pins  {}
  set needs [dict create]
  foreach mode [concat $modes none] {
    dict set needs $mode 0
  }
  foreach inst $buffers {
    if {[dict get $buffer_group [$inst getName]] ne $group} {
      continue
    }
    incr count
    set area [expr {$area + [flow_inst_area $inst]}]
    lappend pins [output_pin $inst]
    set needed 0
    dict for {mode slack} [dict get $bare_slack [$inst getName]] {
      if {$slack ne {} && $slack < $need_slack} {
        dict incr needs $mode
        set needed 1
      }
    }
    if {!$needed} {
      dict incr needs none
    }
  }

  set slack   -
  set launch  -
  set capture -
  set skew    -
  set endpoint -
  set end [worst_end $pins fast]
  if {$end ne {}} {
    set slack    [format %.1f [get_property $end slack]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set start    [get_full_name [get_property $end startpoint]]
    set report   $out_dir/paths/[regsub -all {[:+]} $group _].rpt
    report_checks -path_delay min -through [get_pins $pins] -to [get_property $end endpoint] \
      -scenes fast -format full_clock -fields {slew fanout} > $report
    lassign [path_clocks $report $start] launch capture
    puts "hold groups: $group worst func hold $slack ps, $start to $endpoint"
    if {$launch ne {} && $capture ne {}} {
      set skew [format %.1f [expr {$capture - $launch}]]
    } else {
      lassign {- - -} launch capture skew
    }
  }
  lappend rows [list $group $count [format %.2f $area] [format %.3f [expr {100.0 * $area / $cell_area}]] \
                  $launch $capture $skew $slack {*}[lmap mode [concat $modes none] {dict get $needs $mode}] $endpoint]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set total_area 0.0
foreach inst $buffers {
  set total_area [expr {$total_area + [flow_inst_area $inst]}]
}

set header [concat {group buffers area_um2 cell_pct launch_ps capture_ps skew_ps slack_ps} $modes none worst_endpoint]
set table [open $out_dir/hold_groups.txt w]
puts $table "# database $db_file"
puts $table "# parasitics $spef_file"
puts $table [format "# %d hold buffers, %.2f um2 of %.2f um2 cell area (%.3f%%)" \
               [llength $buffers] $total_area $cell_area [expr {100.0 * $total_area / $cell_area}]]
puts $table "# skew and slack: worst hold path at FF in func mode"
puts $table "# mode columns: buffers whose worst path there is under $need_slack ps without the hold buffers' delay"
set format "%-34s %7s %9s %8s %9s %10s %7s %8s[string repeat { %6s} [llength $modes]] %6s  %s"
puts $table [format $format {*}$header]
foreach row $rows {
  puts $table [format $format {*}$row]
}
puts $table "# other, buffers by unit: [join [lmap unit [lsort [dict keys $other_units]] {string cat $unit " " [dict get $other_units $unit]}] {, }]"
close $table

set list [open $out_dir/hold_buffers.txt w]
puts $list "# buffer master group, slack and bare slack by mode ([join $modes {, }]) in ps, endpoints, first endpoints"
foreach inst $buffers {
  set name [$inst getName]
  set ends [dict get $buffer_ends $name]
  set slacks {}
  foreach mode $modes {
    foreach table_slack [list $buffer_slack $bare_slack] {
      set slack [dict get $table_slack $name $mode]
      lappend slacks [expr {$slack eq {} ? "-" : [format %.1f $slack]}]
    }
  }
  set shown [lmap end [lrange $ends 0 2] {
    lassign $end kind end_name pin
    expr {$kind eq "port" ? $end_name : "$end_name/$pin"}
  }]
  puts $list [join [concat $name [[$inst getMaster] getName] [dict get $buffer_group $name] $slacks [llength $ends] $shown] " "]
}
close $list

set file [open $out_dir/hold_groups.txt]
puts [read $file]
close $file
puts "hold groups: table in $out_dir/hold_groups.txt"
exit 0
