# ------------------------------------------------------------------------------
# shift.sdc  Partition scan shift, timed at 4 ns
# ------------------------------------------------------------------------------

# The top shifts at 100 MHz and drives both clock pins with that one shift
# clock, so shift paths between the core and ring domains are timed with
# both clocks alike. The specification holds ring_clk to 4.0 ns in every
# mode, so both clocks take that period here, shorter than the top's 10 ns.
set sdc_dir         [file dirname [info script]]
set core_period     4000
set ring_period     4000
# Lag of the ring_clk pin behind core_clk at the top, with margin for SS
set ring_pin_lag    100

source $sdc_dir/clocks.sdc

# Test mode reads the register files through their bypass registers
set_case_analysis 1 [get_ports test_mode]
# The MBIST enable register is low, which its inverted output shows as 1
set_case_analysis 1 [get_pins {u_mbist.bist_en$*/QN}]

source $sdc_dir/ports.sdc
