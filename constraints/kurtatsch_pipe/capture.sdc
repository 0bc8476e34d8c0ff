# ------------------------------------------------------------------------------
# capture.sdc  Partition at-speed scan capture
# ------------------------------------------------------------------------------

set sdc_dir         [file dirname [info script]]
set core_period     833
# The top drives the ring_clk pin from core_clk in test mode, so the ring
# domain captures at the core clock's period
set ring_period     $core_period
# Lag of the ring_clk pin behind core_clk at the top, with margin for SS
set ring_pin_lag    100

source $sdc_dir/clocks.sdc

# Test mode reads the register files through their bypass registers
set_case_analysis 1 [get_ports test_mode]
# Capture cycles run with scan enable low
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc
