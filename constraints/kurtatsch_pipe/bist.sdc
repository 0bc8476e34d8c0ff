# ------------------------------------------------------------------------------
# bist.sdc  Partition memory BIST at speed
# ------------------------------------------------------------------------------

set sdc_dir         [file dirname [info script]]
set core_period     833
set ring_period     4000

source $sdc_dir/clocks.sdc

# BIST runs with the functional clocks
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside scan shift
set_case_analysis 0 [get_ports scan_en]
# The MBIST enable register is high, which its inverted output shows as 0
set_case_analysis 0 [get_pins {u_mbist.bist_en$*/QN}]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
