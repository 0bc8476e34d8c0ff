# ------------------------------------------------------------------------------
# shift.sdc  Partition scan shift at 100 MHz
# ------------------------------------------------------------------------------

set sdc_dir         [file dirname [info script]]
set core_period     10000
set ring_port_clock core_clk

source $sdc_dir/clocks.sdc

# Test mode clocks every register from core_clk, so ring_clk reaches none
set_case_analysis 1 [get_ports test_mode]
# The MBIST enable register is low, which its inverted output shows as 1
set_case_analysis 1 [get_pins {u_mbist.bist_en$*/QN}]

source $sdc_dir/ports.sdc
