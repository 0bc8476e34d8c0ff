# ------------------------------------------------------------------------------
# final.tcl  Fill, connection check and the layout's hand-off files
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load.tcl

set_thread_count $::env(FLOW_THREADS)
flow_open eco

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

file mkdir $::env(FLOW_STAGE_DIR)/reports
flow_report utilization report_design_area
set physical [flow_cell_area physical]
set cells    [flow_cell_area]
set macros   [flow_cell_area macros]
set core     [flow_core_area]
set file [open $::env(FLOW_STAGE_DIR)/reports/areas.rpt w]
puts $file [format "core %.1f um2, cells %.1f um2, macros %.1f um2, taps and fill %.1f um2" $core $cells $macros $physical]
close $file
flow_save
