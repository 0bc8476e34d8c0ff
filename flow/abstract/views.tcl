# ------------------------------------------------------------------------------
# views.tcl  Partition abstract LEF or one corner's timing view
# ------------------------------------------------------------------------------

set view    $::env(ABSTRACT_VIEW)
set top     $::env(ABSTRACT_TOP)
set out_dir $::env(ABSTRACT_DIR)

set_thread_count $::env(FLOW_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(ABSTRACT_MACRO_LEFS)] {
  read_lef $lef
}

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

# Every layer up to the partition's top one is blocked over the core, so the
# top routes nothing across the partition below M7.
if {$view eq "lef"} {
  read_db $::env(ABSTRACT_DB)
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set core  [$block getCoreArea]

  set blocked {}
  foreach layer_name $::env(ABSTRACT_BLOCKED_LAYERS) {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "views: no layer $layer_name"
    }
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    lappend blocked $layer_name
  }
  puts "views: blocked [join $blocked {, }] over the core"

  write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
  exit
}

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# The sign-off constraints without their input drivers. A driving cell is
# counted into every arc of the model and again by the top's own cells.
set sdc_dir $out_dir/sdc
file mkdir $sdc_dir
foreach source [glob $::env(ABSTRACT_SDC_DIR)/*.sdc] {
  set in  [open $source]
  set out [open $sdc_dir/[file tail $source] w]
  set dropped 0
  foreach line [split [read $in] \n] {
    if {[string match "set_driving_cell *" [string trimleft $line]]} {
      incr dropped
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$dropped > 0} {
    puts "views: [file tail $source] without $dropped driving cell lines"
  }
}
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $::env(ABSTRACT_SDC)]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Ring registers in both clockings
# ------------------------------------------------------------------------------

# The partition clocks its ring registers through u_ring_clock: from the
# ring_clk pin in mission and BIST mode, from the core_clk pin in capture and
# shift mode. The view is written once in each clocking, and the test
# clocking's arcs from clock pins that the mission view has no arc from on a
# pin are added to the mission view (merge_views.py). The top's constraints
# of each mode then disable the ring pins' arcs of the other clock pin.

# Clocks at the first registers behind the ring inputs and ahead of the ring
# outputs
proc ring_register_clocks {} {
  set clock_pins {}
  foreach pin [get_fanout -from [get_ports {ring_in_* ring_rst_n}] -endpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    lappend clock_pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
  }
  foreach pin [get_fanin -to [get_ports {ring_out_*}] -startpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
  if {[llength $clock_pins] == 0} {
    error "views: no register found at the ring pins"
  }
  set clocks {}
  foreach pin $clock_pins {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_property $clock full_name]
    }
  }
  return [list [llength [lsort -unique $clock_pins]] [lsort -unique $clocks]]
}

# Each clocking must reach the ring registers from its own clock pin alone,
# which is what lets the top disable the other pin's ring arcs in each mode
foreach {clocking value expected} {test 1 core_clk mission 0 ring_clk} {
  set_case_analysis $value [get_ports test_mode]
  lassign [ring_register_clocks] count clocks
  puts "views: $clocking clocking, test_mode $value, $count ring registers clocked by [join $clocks {, }]"
  if {$clocks ne $expected} {
    error "views: in the $clocking clocking the ring registers are clocked by [join $clocks {, }], not $expected alone"
  }
}

# Parasitics of the routed partition, from the kit's extraction rules
set spef $out_dir/${top}_$view.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# The view of each clocking, the mission one last as the SDC leaves it
foreach {clocking value} {test 1 mission 0} {
  set_case_analysis $value [get_ports test_mode]
  write_timing_model -library_name ${top}_$view $out_dir/${top}_${view}_$clocking.lib
}
