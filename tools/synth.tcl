# ------------------------------------------------------------------------------
# synth.tcl  Synthesis of one level at the slow corner
# ------------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir $out_dir/reports

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells come first because the first file sets the units (ps, fF).
read_liberty $::env(SYNTH_CELL_LIBS)
read_liberty $::env(SYNTH_MACRO_LIBS)
read_lef -tech    $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEFS) $::env(SYNTH_MACRO_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------------
# Design rules and sources
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and count so that the RTL check and
# the equivalence check pair them with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_SOURCES)
link_design $top

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.txt

report_results                       > $out_dir/reports/results.rpt
report_cell_usage -flat              > $out_dir/reports/cells.rpt
report_design_area                   > $out_dir/reports/area.rpt
report_checks -path_count 20         > $out_dir/reports/paths.rpt
report_check_types -violators        > $out_dir/reports/design_rules.rpt
