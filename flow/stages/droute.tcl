# ------------------------------------------------------------------------------
# droute.tcl  Detailed routing on the global route's guides
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/common/load.tcl

set_thread_count $::env(FLOW_THREADS)
set ::clock_tree_built 1
flow_open_corners groute
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

lassign [split $::env(ROUTE_LAYERS_SIGNAL) -] bottom_layer top_layer
set_routing_layers -signal $::env(ROUTE_LAYERS_SIGNAL) -clock $::env(ROUTE_LAYERS_CLOCK)
file mkdir $::env(FLOW_STAGE_DIR)/reports

detailed_route \
  -output_drc           $::env(FLOW_STAGE_DIR)/reports/drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose              1

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

check_antennas -report_file $::env(FLOW_STAGE_DIR)/reports/antennas.rpt
flow_route_violations $::env(FLOW_STAGE_DIR)/reports/drc.rpt
flow_save

