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

read_spef $::env(ABSTRACT_SPEF)
write_timing_model -library_name ${top}_$view $out_dir/${top}_$view.lib
