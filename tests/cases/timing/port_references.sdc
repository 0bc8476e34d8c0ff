# ------------------------------------------------------------------------------
# port_references.sdc  Top port delays as applied, one line a clock
# ------------------------------------------------------------------------------

# Typed in the form in which the top's timing writes its applied
# constraints, for the flat timing's reference register cases
set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {g_spine[7].g_pair[1].u_pair_fifo.g_entry[5].word[4]$_DFFE_PP_/CLK}] [get_ports {desc_data[0]}]
set_input_delay 1.600000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_ring_master.ring_out_valid$_DFF_P_/CLK}] [get_ports {ring_in_valid}]
set_input_delay 4.000000 -clock [get_clocks {tap_tck}] -max -add_delay -reference_pin [get_pins {u_tap.state[0]$_DFF_P_/CLK}] [get_ports {tap_tms}]
