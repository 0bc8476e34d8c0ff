# ------------------------------------------------------------------------------
# func.sdc  Top mission mode
# ------------------------------------------------------------------------------

set sdc_dir         [file dirname [info script]]
set core_period     833
set ring_port_clock ring_clk
set tap_port_clock  tap_tck

source $sdc_dir/clocks.sdc

# Mission mode holds the test clock multiplexers on the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside scan shift
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
