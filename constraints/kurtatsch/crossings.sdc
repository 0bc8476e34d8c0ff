# ------------------------------------------------------------------------------
# crossings.sdc  Top clock-domain crossings
# ------------------------------------------------------------------------------

# Each crossing is bounded to one core_clk period, well inside the two
# synchroniser stages that follow it.
set crossing_bound 833

# ------------------------------------------------------------------------------
# MBIST run request, tap_tck to core_clk
# ------------------------------------------------------------------------------

set run_sync [get_cells {u_bist_sync.u_run_sync.sync_stage0*}]

# Run bit and Test-Logic-Reset flag from TAP registers into their synchroniser
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tap_tck] -to $run_sync
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks tap_tck] -to $run_sync

# The TRST pin itself also enters this synchroniser, as an asynchronous input
# that gates BIST arming. Its bound counts from its arrival at the pin, one
# TAP port budget after the TCK edge that launched it.
set_max_delay [expr {$tap_budget + $crossing_bound}] -ignore_clock_latency -from [get_ports tap_trst_n] -to $run_sync

# The arming counts TCK edges during a TRST pulse, so the TCK pin enters the
# same synchroniser as data. Its path starts at the clock's source and is
# bounded by the first line of this group.

# ------------------------------------------------------------------------------
# MBIST status, core_clk to tap_tck
# ------------------------------------------------------------------------------

set status_sync [get_cells {u_bist_sync.u_status_sync.sync_stage0*}]

# Done and fail are held until the next run and are synchronised bit by bit
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $status_sync
# Asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks core_clk] -to $status_sync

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
