# ------------------------------------------------------------------------------
# clocks.sdc  Partition clocks, uncertainty and derates
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# In test mode the top's ring trunk, which starts behind its ring clock
# multiplexer, reaches the ring_clk pin after its core trunk reaches core_clk
# (61 ps at FF on the top's layout of commit dcd3cf5). The register bridge's
# paths between the two domains take that lag as uncertainty: hold from core
# to ring and setup from ring to core.
if {[info exists ring_pin_lag]} {
    set_clock_uncertainty -hold  [expr {8 + $ring_pin_lag}]  -from [get_clocks core_clk] -to [get_clocks ring_clk]
    set_clock_uncertainty -setup [expr {25 + $ring_pin_lag}] -from [get_clocks ring_clk] -to [get_clocks core_clk]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]
