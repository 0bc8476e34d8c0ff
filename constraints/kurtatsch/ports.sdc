# ------------------------------------------------------------------------------
# ports.sdc  Top port drivers, loads and budgets
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# The budgets count from the top's registers. The flat timing of the strip
# names the reference register of the top's own timing in
# flat_port_reference, because flat the mean would take in the partitions'
# registers too.
proc port_reference {clock} {
  if {[info exists ::flat_port_reference] && [dict exists $::flat_port_reference $clock]} {
    return [list -clock $clock -reference_pin [get_pins [dict get $::flat_port_reference $clock]]]
  }
  return [at_mean_arrival $clock]
}

set core [port_reference core_clk]
set ring [port_reference $ring_port_clock]
set tap  [port_reference $tap_port_clock]

# ------------------------------------------------------------------------------
# Descriptors from the ingress lanes
# ------------------------------------------------------------------------------

set_input_delay  -max 375 {*}$core [get_ports {desc_valid[*] desc_data[*]}]
set_input_delay  -min 0   {*}$core [get_ports {desc_valid[*] desc_data[*]}]
set_output_delay -max 375 {*}$core [get_ports {desc_ready[*]}]
set_output_delay -min 0   {*}$core [get_ports {desc_ready[*]}]

# ------------------------------------------------------------------------------
# Decisions and occupancy updates
# ------------------------------------------------------------------------------

set_output_delay -max 335 {*}$core [get_ports {dec_valid[*] dec_data[*]}]
set_output_delay -min 0   {*}$core [get_ports {dec_valid[*] dec_data[*]}]
set_input_delay  -max 415 {*}$core [get_ports {occ_valid[*] occ_data[*]}]
set_input_delay  -min 0   {*}$core [get_ports {occ_valid[*] occ_data[*]}]

# ------------------------------------------------------------------------------
# Configuration ring
# ------------------------------------------------------------------------------

set ring_budget [expr {0.40 * [get_property [get_clocks $ring_port_clock] period]}]

set_input_delay  -max $ring_budget {*}$ring [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_input_delay  -min 0            {*}$ring [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_output_delay -max $ring_budget {*}$ring [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -min 0            {*}$ring [get_ports {ring_out_valid ring_out_data[*]}]

# ------------------------------------------------------------------------------
# Test access port
# ------------------------------------------------------------------------------

set tap_budget [expr {0.40 * [get_property [get_clocks $tap_port_clock] period]}]

set_input_delay  -max $tap_budget {*}$tap [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay  -min 0           {*}$tap [get_ports {tap_tms tap_tdi tap_trst_n}]

# TDO is launched on the falling edge. In the test modes that edge is of
# core_clk, half a period before the next rise, so the tester strobes TDO a
# full period after the fall instead.
set tdo_edge [expr {$tap_port_clock eq "core_clk" ? "-clock_fall" : ""}]

set_output_delay -max $tap_budget {*}$tap {*}$tdo_edge [get_ports tap_tdo]
set_output_delay -min 0           {*}$tap {*}$tdo_edge [get_ports tap_tdo]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each chain ends at a flop of the core_clk tree, without a lockup latch.
# The chip places one where scan_out joins a chain on another clock tree.
set scan_input  [expr {0.40 * $core_period}]
set scan_output [expr {0.25 * $core_period}]

set_input_delay  -max $scan_input  {*}$core [get_ports {scan_in[*] scan_en}]
set_input_delay  -min 0            {*}$core [get_ports {scan_in[*] scan_en}]
set_output_delay -max $scan_output {*}$core [get_ports {scan_out[*]}]
set_output_delay -min 0            {*}$core [get_ports {scan_out[*]}]
