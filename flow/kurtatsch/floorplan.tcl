# ------------------------------------------------------------------------------
# floorplan.tcl  Top strip, partition row, pins, taps and grid
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load.tcl

set_thread_count $::env(FLOW_THREADS)
flow_read_views
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
flow_read_constraints

set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]

proc lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  expr {$a / $x * $b}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# ------------------------------------------------------------------------------
# Grids
# ------------------------------------------------------------------------------

# Partition origins sit on the top's M5 tracks in x and M4 tracks in y, so
# that the partition's pins land on the top's tracks, and on whole sites
# and rows from the core's corner.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [flow_um [$site getWidth]]
set row_height [flow_um [$site getHeight]]
set grid_x [expr {[lcm [$site getWidth] [[$tech findLayer M5] getPitch]] / double($dbu)}]
set grid_y [expr {[lcm [$site getHeight] [[$tech findLayer M4] getPitch]] / double($dbu)}]

# ------------------------------------------------------------------------------
# Strip size
# ------------------------------------------------------------------------------

# One row of partitions along the south edge, west to east, with plain
# channels between them. The spine runs above the row, the south strip
# below it, and the west end holds the ring, TAP and test control.
set pipe_master [$db findMaster $::env(PIPE_MASTER)]
if {$pipe_master eq "NULL"} {
  error "floorplan: no abstract of $::env(PIPE_MASTER)"
}
set pipe_width  [flow_um [$pipe_master getWidth]]
set pipe_height [flow_um [$pipe_master getHeight]]
set pipe_count  $::env(PIPE_COUNT)
set margin      $::env(CORE_MARGIN)

set pipe_x0    [snap_up [expr {$margin + $::env(WEST_END)}] $grid_x]
set pipe_y     [snap_up [expr {$margin + $::env(SOUTH_STRIP)}] $grid_y]
set pipe_pitch [snap_up [expr {$pipe_width + $::env(CHANNEL)}] $grid_x]
set channel    [expr {$pipe_pitch - $pipe_width}]
if {$channel > $::env(CHANNEL_MAX)} {
  error [format "floorplan: channels of %.3f um are wider than %.1f um" $channel $::env(CHANNEL_MAX)]
}

set row_east    [expr {$pipe_x0 + ($pipe_count - 1) * $pipe_pitch + $pipe_width + $::env(EAST_END)}]
set row_north   [expr {$pipe_y + $pipe_height + $::env(SPINE)}]
set sites       [expr {int(ceil(($row_east - $margin) / $site_width - 1e-9))}]
set rows        [expr {int(ceil(($row_north - $margin) / $row_height - 1e-9))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

set spine [expr {$margin + $core_height - $pipe_y - $pipe_height}]
puts [format "floorplan: partition %.3f x %.3f um, pitch %.3f um, channels %.3f um" \
  $pipe_width $pipe_height $pipe_pitch $channel]
puts [format "floorplan: west end %.3f um, south strip %.3f um, spine %.3f um" \
  [expr {$pipe_x0 - $margin}] [expr {$pipe_y - $margin}] $spine]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%d rows), aspect %.2f" \
  $die_width $die_height $core_width $core_height $rows [expr {$die_width / $die_height}]]

# ------------------------------------------------------------------------------
# Partitions, pins, taps and grid
# ------------------------------------------------------------------------------

source $::env(FLOW_LEVEL_SCRIPTS)/macros.tcl

tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x   $::env(PIPE_HALO_X) \
  -halo_width_y   $::env(PIPE_HALO_Y)

source $::env(FLOW_LEVEL_SCRIPTS)/pins.tcl
source $::env(FLOW_LEVEL_SCRIPTS)/pdn.tcl

# ------------------------------------------------------------------------------
# Scan flops and reports
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan/swap.tcl

set cell_area [flow_cell_area cells]
puts [format "floorplan: cells %.1f um2 in %.1f um2 of rows, utilization %.1f%%" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

flow_report utilization report_design_area
flow_save
