# ------------------------------------------------------------------------------
# resets.sdc  Top asynchronous reset input
# ------------------------------------------------------------------------------

# core_rst_n is asynchronous and only reaches the first stage of its
# synchroniser. The bound keeps the west-edge wire within one core period.
set core_reset_sync [get_cells {u_reset_tree.u_core_sync.sync_stage0*}]

# Asynchronous reset pin into its synchroniser. The input delay gives the
# bound a start point, since a port without one launches no path.
set_input_delay 0 {*}$core [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
# Asynchronous reset pin has no hold relation
set_false_path -hold -from [get_ports core_rst_n]
