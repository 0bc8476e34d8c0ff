# ------------------------------------------------------------------------------
# place.tcl  Top scan stitching and timing-driven placement
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load.tcl

set_thread_count $::env(FLOW_THREADS)
flow_open floorplan
set_routing_layers -signal $::env(ROUTE_LAYERS_SIGNAL) -clock $::env(ROUTE_LAYERS_CLOCK)
flow_hook place

# Synthesis may not use scan flops, but once they are swapped in, the
# repairs may size them like any other register.
unset_dont_use [get_lib_cells $::env(SCAN_FLOP_RESIZE)]

# ------------------------------------------------------------------------------
# Spine segments and scan chains
# ------------------------------------------------------------------------------

# Fences keep each partition's distributor above it. A first placement by
# wire length alone then gives the flops their places, by which the top's
# scan segments are cut and ordered.
source $::env(FLOW_LEVEL_SCRIPTS)/regions.tcl
global_placement -density $::env(PLACE_DENSITY) -skip_routability
source $::env(FLOW_LEVEL_SCRIPTS)/stitch.tcl
spine_adopt

# The constraints name the lockup latches, which exist only from here on.
# Reading them again also restores the dont-use list, so the scan flops are
# freed once more.
flow_read_constraints
unset_dont_use [get_lib_cells $::env(SCAN_FLOP_RESIZE)]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Timing weights the nets but the netlist is left alone here, because cells
# made inside the placer would join no fence.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -keep_resize_below_overflow 0

# Every switching port gets a buffer of its own, in the south strip for the
# decision and occupancy ports. The spine's long wires need repeaters sized
# for their delay, not only for their slew.
estimate_parasitics -placement
buffer_ports

# The static test control chains go in ahead of the repair, which would
# otherwise grow a tree of its own on them, and the clock multiplexers'
# selects take their nearest repeater after the trunk is built
source $::env(FLOW_LEVEL_SCRIPTS)/static.tcl
set_dont_touch [get_cells static_*]
repair_design
spine_adopt
detailed_placement

estimate_parasitics -placement
repair_timing -setup
spine_adopt
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
flow_report setup       report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout}
flow_report endpoints   report_checks -path_delay max -group_path_count 1000 -sort_by_slack -slack_max 0 -format end
flow_report wns         report_wns
flow_report tns         report_tns
flow_report limits      report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report utilization report_design_area

# Long lane buses, paths that cross a partition's edge, and the south ports
set lanes [get_cells -quiet {*u_east_repeater* *u_west_repeater*}]
set pipes [get_cells u_pipe*]
flow_report lanes       report_checks -path_delay max -to [get_pins -of_objects $lanes -filter "direction == input"] -group_path_count 10 -fields {capacitance fanout}
flow_report into_pipes  report_checks -path_delay max -to [get_pins -of_objects $pipes -filter "direction == input"] -group_path_count 10 -fields {capacitance fanout}
flow_report from_pipes  report_checks -path_delay max -from [get_pins -of_objects $pipes -filter "direction == output"] -group_path_count 10 -fields {capacitance fanout}
flow_report south_ports report_checks -path_delay max -to [get_ports {dec_valid* dec_data*}] -group_path_count 10 -fields {capacitance fanout}
flow_report occupancy   report_checks -path_delay max -from [get_ports {occ_valid* occ_data*}] -group_path_count 10 -fields {capacitance fanout}
flow_save
