# ------------------------------------------------------------------------------
# shift.sdc  Top scan shift at 100 MHz
# ------------------------------------------------------------------------------

set sdc_dir         [file dirname [info script]]
set core_period     10000
set ring_port_clock core_clk
set tap_port_clock  core_clk

source $sdc_dir/clocks.sdc

# Test mode clocks every register from core_clk, so ring_clk and tap_tck reach none
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/ports.sdc
source $sdc_dir/resets.sdc
