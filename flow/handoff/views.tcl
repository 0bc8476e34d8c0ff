# ------------------------------------------------------------------------------
# views.tcl  Hand-off LEF, corner timing or mode constraints
# ------------------------------------------------------------------------------

set view $::env(HANDOFF_VIEW)
set top  $::env(FLOW_TOP)
set stem $::env(HANDOFF_STEM)

set_thread_count $::env(HANDOFF_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[info exists ::env(HANDOFF_LIBS)]} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(HANDOFF_DB)

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

if {$view eq "lef"} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set core  [$block getCoreArea]
  foreach layer_name $::env(HANDOFF_BLOCKED_LAYERS) {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "handoff: no layer $layer_name"
    }
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef -bloat_occupied_layers $stem.lef
  exit
}

# ------------------------------------------------------------------------------
# Constraints of one mode
# ------------------------------------------------------------------------------

# The port budgets refer to the register nearest the mean clock arrival, so
# the arrivals are taken from the slow corner's extracted wires.
if {$view eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_spef ${stem}_slow.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC_DIR)/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc ${stem}_$mode.sdc
  exit
}

# ------------------------------------------------------------------------------
# Timing view of one corner
# ------------------------------------------------------------------------------

# The constraints are read without their input drivers. A driving cell
# would be counted into every arc of the model and again by the user's cells.
set corner  $::env(HANDOFF_CORNER)
set sdc_dir $::env(HANDOFF_WORK)/sdc_$corner
file mkdir $sdc_dir
foreach source [glob $::env(HANDOFF_SDC_DIR)/*.sdc] {
  set in [open $source]
  set lines [split [read $in] \n]
  close $in
  set out [open $sdc_dir/[file tail $source] w]
  foreach line $lines {
    if {![string match "set_driving_cell *" [string trimleft $line]]} {
      puts $out $line
    }
  }
  close $out
}
set ::clock_tree_built 1
read_sdc $sdc_dir/$::env(HANDOFF_TIMING_MODE).sdc
set_propagated_clock [all_clocks]

read_spef ${stem}_$corner.spef
write_timing_model -library_name ${top}_$corner ${stem}_$corner.lib
