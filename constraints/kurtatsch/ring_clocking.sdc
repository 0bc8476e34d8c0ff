# ------------------------------------------------------------------------------
# ring_clocking.sdc  Ring clocking of the partitions in each mode
# ------------------------------------------------------------------------------

# The partition clocks its ring registers through its own ring clock
# multiplexer: from its ring_clk pin in mission and BIST mode, from its
# core_clk pin in capture and shift mode, where ring_port_clock is core_clk.
# Its timing view carries the ring pins' arcs of both clock pins, each
# written with test_mode held at its value in that clocking, and the view
# session checks that each clocking reaches the ring registers from its own
# pin alone. The arcs of the other pin are disabled here, so that each mode
# times the ring pins from the pin that clocks them. A session that reads the
# partitions' netlists in place of their views has no such cell and nothing
# to disable.
set pipe_view_cells [get_lib_cells -quiet {*/kurtatsch_pipe}]
if {[llength $pipe_view_cells]} {
    set pipe_idle_ring_clock [expr {$ring_port_clock eq "ring_clk" ? "core_clk" : "ring_clk"}]
    foreach pipe_ring_pin [get_lib_pins {*/kurtatsch_pipe/ring_in_* */kurtatsch_pipe/ring_out_* */kurtatsch_pipe/ring_rst_n}] {
        # The other clock pin of the partition clocks no ring register in this mode
        set_disable_timing -from $pipe_idle_ring_clock -to [get_property $pipe_ring_pin name] $pipe_view_cells
    }
}
