# ------------------------------------------------------------------------------
# cts.mk  Top clock trees and post-tree repair settings
# ------------------------------------------------------------------------------

# Clock tree cells, in the registers' flavour. The partitions' clock pins are
# sinks whose insertion delay comes from their timing views.
CTS_ROOT_BUFFER       := BUFx12_ASAP7_75t_R
CTS_BUFFERS           := BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CTS_CLUSTER_SIZE      := 20
CTS_CLUSTER_DIAMETER  := 30
CTS_WIRE_LAYER        := M5
CTS_MAX_SKEW          := 40

# The top has no register files
CTS_MACRO_CLOCK_PINS  :=
CTS_MACRO_GATE_CELL   := ICGx4_ASAP7_75t_R

# Scan enable tree
SCAN_ENABLE_FANOUT    := 24

# Repair after the tree, margins in ps
SETUP_MARGIN          := 0
HOLD_MARGIN           := 3
# The stages stop only far above the specification's 7% hold-buffer share,
# which the layout target check judges, so that a first pass runs through.
# The repair rounds on the routed top reached 12.2%.
HOLD_AREA_LIMIT       := 15.0

# Test modes repaired beside mission mode, from the tree on. BIST comes
# first: a mode's port budgets take the register nearest the mean clock
# arrival in the mode read before it, and after capture mode that was a
# ring register, which core_clk does not reach in BIST mode (hold -528 ps
# at the lane inputs).
FLOW_TEST_MODES       := bist capture shift

# Core clock trunk, built ahead of the local trees
CTS_TRUNK_SCRIPT      := $(CURDIR)/flow/kurtatsch/trunk.tcl
TRUNK_CLOCK           := core_clk
TRUNK_TAPS            := 16
TRUNK_DEPTH           := 18
TRUNK_ROOT_BUFFER     := BUFx16f_ASAP7_75t_R
TRUNK_BUFFER          := BUFx16f_ASAP7_75t_R
TRUNK_TAP_BUFFER      := BUFx12_ASAP7_75t_R
TRUNK_DELAY_BUFFER    := HB4xp67_ASAP7_75t_R
TRUNK_PLAIN_DELAY     := 1
TRUNK_PIPE_DELAY      := 0
TRUNK_GATE_CELLS      := ICG* AO22*

# The root drives 220 um to each first-level buffer, which left 0.37 ns of
# slew at its far end at SS. Spans longer than the step get repeaters.
TRUNK_SPAN_STEP       := 150

# Port registers of the west end in capture mode. Below a tap's delay cell
# the TCK multiplexer clocked the TAP registers 210 ps after the core
# registers' mean, and the ring master's registers were padded to the far
# sinks of their tap and came 160 ps after it. Each takes a tap of its own
# on the level above the taps, with HB1 delay cells (35 ps at SS, 20 ps at
# FF) as the pattern names. With one and two cells they came 39 and 32 ps
# before the core registers' mean at SS.
TRUNK_OWN_TAPS        := u_ring_master.*:3 *u_tck_clock_mux*:2
TRUNK_OWN_DELAY_BUFFER := HB1xp67_ASAP7_75t_R

# The ring clock multiplexer takes the core clock at its pin and feeds a
# trunk of its own, its functional clock through a repeater every 100 um
TRUNK_BRANCH_MUXES    := *u_ring_clock_mux*
TRUNK_BRANCH_INPUT    := B1
TRUNK_BRANCH_SELECT   := A2
TRUNK_BRANCH_SELECT_INVERTED := B2
TRUNK_SELECT_INVERTER := INVx2_ASAP7_75t_R
TRUNK_FEED_STEP       := 100

# Tap delay chains set after the local trees, from these cells
CTS_BALANCE_SCRIPT    := $(CURDIR)/flow/kurtatsch/balance.tcl
BALANCE_DELAY_CELLS   := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
LEVEL_STAGE_FILES   := flow/kurtatsch/trunk.tcl flow/kurtatsch/balance.tcl
