# ------------------------------------------------------------------------------
# floorplan.tcl  Partition core, macros, pins, taps and grid
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load.tcl

set_thread_count $::env(FLOW_THREADS)
flow_read_views
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
flow_read_constraints

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# The core holds the synthesized cells and the macros at the starting
# utilization, with height over width set by the strip's pitch.
set cell_area  [flow_cell_area cells]
set macro_area [flow_cell_area macros]
set core_area  [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [flow_um [$site getWidth]]
set row_height  [flow_um [$site getHeight]]
set rows        [expr {round(sqrt($core_area * $::env(CORE_ASPECT)) / $row_height)}]
set sites       [expr {round($core_area / ($rows * $row_height) / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set margin $::env(CORE_MARGIN)
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Macros, pins, taps and grid
# ------------------------------------------------------------------------------

source $::env(FLOW_LEVEL_SCRIPTS)/macros.tcl

tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

source $::env(FLOW_LEVEL_SCRIPTS)/pins.tcl
source $::env(FLOW_LEVEL_SCRIPTS)/pdn.tcl

# ------------------------------------------------------------------------------
# Scan flops and reports
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan/swap.tcl

flow_report utilization report_design_area
flow_save
