# ------------------------------------------------------------------------------
# bist.sdc  Top memory BIST at speed
# ------------------------------------------------------------------------------

set sdc_dir         [file dirname [info script]]
set core_period     833
set ring_port_clock ring_clk
set tap_port_clock  tap_tck

source $sdc_dir/clocks.sdc

# BIST runs with the functional clocks and the TAP running
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside scan shift
set_case_analysis 0 [get_ports scan_en]

# Scan enable is low, so no register samples scan_in in this mode
set_false_path -from [get_ports {scan_in[*]}]
# Scan enable is low, so scan_out carries no data in this mode
set_false_path -to [get_ports {scan_out[*]}]

# The MBIST enable registers sit inside the partitions and are held by their
# own BIST mode

source $sdc_dir/ports.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
