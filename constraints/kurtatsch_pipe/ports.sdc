# ------------------------------------------------------------------------------
# ports.sdc  Partition port drivers, loads and budgets
# ------------------------------------------------------------------------------

# Timing views for the top are written with timing_views set to 1 and no
# driver, because the view would count the driver into every arc.
if {![info exists timing_views] || !$timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ------------------------------------------------------------------------------
# Descriptors, resets and BIST from the spine
# ------------------------------------------------------------------------------

set spine_inputs  [get_ports {desc_valid desc_data[*] core_rst_n bist_run}]
set spine_outputs [get_ports {bist_done bist_fail[*]}]

set_input_delay  -max 417 {*}$core $spine_inputs
set_input_delay  -min 0   {*}$core $spine_inputs
set_output_delay -max 417 {*}$core $spine_outputs
set_output_delay -min 0   {*}$core $spine_outputs

set_output_delay -max 450 {*}$core [get_ports desc_ready]
set_output_delay -min 0   {*}$core [get_ports desc_ready]

# ------------------------------------------------------------------------------
# Decisions and occupancy updates through the south strip
# ------------------------------------------------------------------------------

set_output_delay -max 420 {*}$core [get_ports {dec_valid dec_data[*]}]
set_output_delay -min 0   {*}$core [get_ports {dec_valid dec_data[*]}]
set_input_delay  -max 500 {*}$core [get_ports {occ_valid occ_data[*]}]
set_input_delay  -min 0   {*}$core [get_ports {occ_valid occ_data[*]}]

# ------------------------------------------------------------------------------
# Configuration ring
# ------------------------------------------------------------------------------

set ring_period [get_property [get_clocks ring_clk] period]
set ring_budget [expr {0.55 * $ring_period}]
set ring_reset  [expr {0.50 * $ring_period}]

set_input_delay  -max $ring_budget {*}$ring [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  -min 0            {*}$ring [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay -max $ring_budget {*}$ring [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -min 0            {*}$ring [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  -max $ring_reset  {*}$ring [get_ports ring_rst_n]
set_input_delay  -min 0            {*}$ring [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Each chain ends in a lockup latch, which passes its data on in the low
# phase of the clock, so scan data crosses a hop half a period late.
set scan_input  [expr {0.65 * $core_period}]
set scan_output [expr {0.25 * $core_period}]

set_input_delay  -max $scan_input  {*}$core [get_ports {scan_in[*] scan_en}]
set_input_delay  -min 0            {*}$core [get_ports {scan_in[*] scan_en}]
set_output_delay -max $scan_output {*}$core [get_ports {scan_out[*]}]
set_output_delay -min 0            {*}$core [get_ports {scan_out[*]}]
