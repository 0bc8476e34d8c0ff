# ------------------------------------------------------------------------------
# capture.sdc  Top at-speed scan capture
# ------------------------------------------------------------------------------

set sdc_dir         [file dirname [info script]]
set core_period     833
set ring_port_clock core_clk
set tap_port_clock  core_clk

source $sdc_dir/clocks.sdc

# Test mode clocks every register from core_clk, so ring_clk and tap_tck reach none
set_case_analysis 1 [get_ports test_mode]
# Capture cycles run with scan enable low
set_case_analysis 0 [get_ports scan_en]

# Scan enable is low, so no register samples scan_in in this mode
set_false_path -from [get_ports {scan_in[*]}]
# Scan enable is low, so scan_out carries no data in this mode
set_false_path -to [get_ports {scan_out[*]}]

source $sdc_dir/ports.sdc
source $sdc_dir/resets.sdc

# Scan enable is low, so no register samples the scan input behind a lockup
# latch and these hops carry no data in this mode. The latches exist only
# once the layout has stitched the chains.
set scan_lockups [get_cells -quiet {scan_lockup_*}]
if {[llength $scan_lockups]} {
    set_false_path -from $scan_lockups -to [get_pins {*/SI}]
}
