# ------------------------------------------------------------------------------
# capture.sdc  Partition at-speed scan capture
# ------------------------------------------------------------------------------

set sdc_dir         [file dirname [info script]]
set core_period     833
set ring_port_clock core_clk

source $sdc_dir/clocks.sdc

# Test mode clocks every register from core_clk, so ring_clk reaches none
set_case_analysis 1 [get_ports test_mode]
# Capture cycles run with scan enable low
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc
