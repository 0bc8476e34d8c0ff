# ------------------------------------------------------------------------------
# cts.mk  Partition clock tree and post-tree repair settings
# ------------------------------------------------------------------------------

# Clock tree cells, in the registers' flavour
CTS_ROOT_BUFFER       := BUFx12_ASAP7_75t_R
CTS_BUFFERS           := BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CTS_CLUSTER_SIZE      := 20
CTS_CLUSTER_DIAMETER  := 30
CTS_WIRE_LAYER        := M5
CTS_MAX_SKEW          := 40

# Macro clock pins, kept off the tree while it is built
CTS_MACRO_CLOCK_PINS  := rclk wclk
CTS_MACRO_GATE_CELL   := ICGx4_ASAP7_75t_R

# Scan enable tree
SCAN_ENABLE_FANOUT    := 24

# Repair after the tree, margins in ps
SETUP_MARGIN          := 0
HOLD_MARGIN           := 8
HOLD_AREA_LIMIT       := 7.0

# Test modes repaired beside mission mode, from the tree on
FLOW_TEST_MODES       := capture bist shift
