# ------------------------------------------------------------------------------
# crossings.sdc  Partition clock-domain crossings
# ------------------------------------------------------------------------------

# Each crossing of the register bridge is bounded to one core_clk period,
# well inside the two synchroniser stages that follow it, so the held fields
# and read data settle before the synchronised req or ack is seen.
set crossing_bound $core_period

# ------------------------------------------------------------------------------
# Register bridge, ring_clk to core_clk
# ------------------------------------------------------------------------------

set ring_to_core [get_cells {
    u_reg_bridge.request$*
    u_reg_bridge.request_write$*
    u_reg_bridge.request_addr*
    u_reg_bridge.request_wdata*
}]

# Req is synchronised and the fields are held while it is high
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_to_core -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from $ring_to_core -to [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Register bridge, core_clk to ring_clk
# ------------------------------------------------------------------------------

set core_to_ring [get_cells {
    u_reg_bridge.ack$*
    u_reg_bridge.response_rdata*
}]

# Ack is synchronised and the read data is held while it is high
set_max_delay $crossing_bound -ignore_clock_latency -from $core_to_ring -to [get_clocks ring_clk]
# Asynchronous clocks have no hold relation
set_false_path -hold -from $core_to_ring -to [get_clocks ring_clk]

# ------------------------------------------------------------------------------
# Scan chain hops between clock domains
# ------------------------------------------------------------------------------

# A chain changes clock domain only behind a lockup latch, which the layout
# adds when it stitches the chains, so the netlist before that has none.
set scan_lockups [get_cells -quiet {scan_lockup_*}]

if {[llength $scan_lockups]} {
    # Scan enable is held low in this mode, so these hops carry no data
    set_max_delay $crossing_bound -ignore_clock_latency -from $scan_lockups -to [get_pins {*/SI}]
    # With scan enable held low no register samples SI, so no hop needs a hold check
    set_false_path -hold -from $scan_lockups -to [get_pins {*/SI}]
}
