# ------------------------------------------------------------------------------
# place.tcl  Scan stitching and timing-driven placement
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load.tcl

set_thread_count $::env(FLOW_THREADS)
flow_open floorplan
set_routing_layers -signal $::env(ROUTE_LAYERS_SIGNAL) -clock $::env(ROUTE_LAYERS_CLOCK)
flow_hook place

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A first placement by wire length alone gives the flops their places, by
# which the chains are ordered.
global_placement -density $::env(PLACE_DENSITY) -skip_routability
source $::env(FLOW_DIR)/scan/stitch.tcl

# The constraints name the lockup latches, which exist only from here on
flow_read_constraints

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Every port gets a buffer of its own, which the plain timing aim no longer
# leaves to the repair (ring_in_valid met its logic bare)
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
flow_report setup       report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock -fields {slew capacitance fanout}
flow_report endpoints   report_checks -path_delay max -group_path_count 500 -sort_by_slack -slack_max 0 -format end
flow_report wns         report_wns
flow_report tns         report_tns
flow_report limits      report_check_types -max_slew -max_capacitance -max_fanout -violators
flow_report utilization report_design_area
flow_save
