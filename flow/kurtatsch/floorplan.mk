# ------------------------------------------------------------------------------
# floorplan.mk  Top strip, partition row, pins and grid settings
# ------------------------------------------------------------------------------

# Strip, in um. The die follows from the partition's abstract and these.
CORE_MARGIN              := 1.08
WEST_END                 := 20
EAST_END                 := 5
SOUTH_STRIP              := 4
SPINE                    := 36
CHANNEL                  := 10
CHANNEL_MAX              := 12

# Partitions, found by instance name, west to east
PIPE_MASTER              := kurtatsch_pipe
PIPE_INSTANCE            := u_pipe%d
PIPE_COUNT               := 8
PIPE_ORIENTATION         := R0
PIPE_HALO_X              := 1.08
PIPE_HALO_Y              := 0.27

# Taps
TAP_DISTANCE             := 25

# Pins
PIN_LAYER_WEST           := M4
PIN_LAYER_NORTH_SOUTH    := M5
PIN_LANE_INSET           := 2.0
PIN_CLOCK_WIDTH          := 1.0
PIN_CORNER_AVOIDANCE     := 2.0
PIN_MIN_DISTANCE         := 0.096

# Power grid: rails, M5 and M6 where the top has rows, M7 to M9 everywhere
PDN_M5_WIDTH             := 0.12
PDN_M5_SPACING           := 0.072
PDN_M5_PITCH             := 5.376
PDN_M5_OFFSET            := 0.3
PDN_M6_WIDTH             := 0.288
PDN_M6_SPACING           := 0.096
PDN_M6_PITCH             := 5.376
PDN_M6_OFFSET            := 1.5
PDN_M7_WIDTH             := 0.544
PDN_M7_SPACING           := 4.832
PDN_M7_PITCH             := 10.752
PDN_M7_OFFSET            := 2.0
PDN_M8_WIDTH             := 1.6
PDN_M8_SPACING           := 2.4
PDN_M8_PITCH             := 8.0
PDN_M8_OFFSET            := 2.0
PDN_M9_WIDTH             := 1.6
PDN_M9_SPACING           := 2.4
PDN_M9_PITCH             := 8.0
PDN_M9_OFFSET            := 2.0
PDN_M6_M7_CUT_PITCH      := 0.078
PDN_M8_M9_CUT_PITCH      := 0.114

# Extraction values for M8 and M9, which the kit leaves at zero
PDN_M8_RESISTANCE        := 8.4e-3
PDN_M9_RESISTANCE        := 8.9e-3

# Scan
SCAN_ENABLE              := scan_en
SCAN_FLOP_MAP            := DFFHQNx1=SDFHx1 DFFHQNx2=SDFHx2 DFFHQNx3=SDFHx3 \
                            DFFLQNx1=SDFLx1 DFFLQNx2=SDFLx2 DFFLQNx3=SDFLx3

# Bumps of the supply, read off the floorplan's M9 straps
BUMP_PITCH               := 50
BUMP_PAD                 := 16
BUMP_LAYER               := M9
BUMP_NETS                := VDD VSS
BUMP_DEF                  = $(CURDIR)/$(LEVEL_DIR)/floorplan/$(FLOW_TOP).def
BUMP_OUT                 := $(CURDIR)/scripts/power/bumps.toml

.PHONY: bumps

bumps: $(LEVEL_DIR)/floorplan/done
	$(OPENROAD) scripts/power/bumps.tcl 2>&1 | tee $(LEVEL_DIR)/floorplan/bumps.log; exit $${PIPESTATUS[0]}
