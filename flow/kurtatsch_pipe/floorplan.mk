# ------------------------------------------------------------------------------
# floorplan.mk  Partition floorplan, pin and grid settings
# ------------------------------------------------------------------------------

# Core
CORE_UTILIZATION         := 0.62
CORE_ASPECT              := 0.95
CORE_MARGIN              := 1.08

# Macros, found by instance name
MACRO_WINDOW_WEST        ?= *window*0*
MACRO_WINDOW_EAST        ?= *window*1*
MACRO_COUNTER_WEST       ?= *packet_sram*
MACRO_COUNTER_EAST       ?= *byte_sram*
WINDOW_CENTRE            := 0.75
COUNTER_CENTRE           := 0.25
MACRO_HALO               := 1.08
HOLD_BUFFER_CELL         := BUFx2_ASAP7_75t_R
HOLD_BUFFERS_PER_INPUT   := 5
HOLD_ROOM_FILL           := 0.7

# Taps
TAP_DISTANCE             := 25

# Pins
PIN_LAYER_ENDS           := M5
PIN_LAYER_SIDES          := M4
PIN_CORNER_AVOIDANCE     := 2.0
PIN_MIN_DISTANCE         := 0.096

# Power grid
PDN_M5_WIDTH             := 0.12
PDN_M5_SPACING           := 0.072
PDN_M5_PITCH             := 5.376
PDN_M5_OFFSET            := 0.3
PDN_M6_WIDTH             := 0.288
PDN_M6_SPACING           := 0.096
PDN_M6_PITCH             := 5.376
PDN_M6_OFFSET            := 0.513
PDN_MACRO_M5_PITCH       := 2.688
PDN_MACRO_M5_OFFSET      := 0.6

# Scan
SCAN_ENABLE              := scan_en
SCAN_FLOP_MAP            := DFFHQNx1=SDFHx1 DFFHQNx2=SDFHx2 DFFHQNx3=SDFHx3
