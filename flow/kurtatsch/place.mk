# ------------------------------------------------------------------------------
# place.mk  Top scan stitching and placement settings
# ------------------------------------------------------------------------------

# Scan chains, each through one partition chain and a segment of top flops
SCAN_CHAINS          := $(shell sed -n 's/.*localparam int SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' rtl/common/kurtatsch_pkg.sv)
PIPE_SCAN_CHAINS     := $(shell sed -n 's/.*localparam int PIPE_SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' rtl/common/kurtatsch_pkg.sv)
SCAN_IN              := scan_in
SCAN_OUT             := scan_out
PIPE_SCAN_IN         := scan_in
PIPE_SCAN_OUT        := scan_out
PIPE_CLOCK_PIN       := core_clk
SCAN_LOCKUP_CELL     := DLLx1_ASAP7_75t_R
SCAN_CLOCK_PASS      := BUF* INV* HB* ICG*
SCAN_NO_END          := *sync_stage0*
SCAN_PAIR_MAP        := sync_stage0 sync_stage1

# Global placement
PLACE_DENSITY        := 0.60

# Routing layers, which the placer's congestion estimate uses too
ROUTE_LAYERS_SIGNAL  := M2-M7
ROUTE_LAYERS_CLOCK   := M4-M7

# The stage's own hash leaves out these scripts, so their dates count
$(LEVEL_DIR)/place/done: flow/kurtatsch/regions.tcl flow/kurtatsch/stitch.tcl flow/kurtatsch/static.tcl

# Spine fences. A lane bus repeater stands four partition pitches from its
# lane, as the RTL's repeater spacing assumes.
SPINE_HOP_PITCHES    := 4
SPINE_REGION_TYPE    := EXCLUSIVE
# A cell joins the segment of its loads on nets of up to 80 pins, so that a
# pair FIFO entry's write enable (61 flops) stays with its entry; at 32 the
# enable gates followed the lane bus to the lane's segment, up to 250 um
# away. Else it joins the segment of most of its drivers on nets of up to
# 32 pins. Drivers on nets of up to 80 pins also pulled the wide bus logic
# about, and global routing then overflowed along the south strip.
SPINE_LOCAL_NET_PINS  := 80
SPINE_DRIVER_NET_PINS := 32
SPINE_SPAN_NET_PINS  := 2000

# Scan flops that the repairs may size, once swapped in
SCAN_FLOP_RESIZE     := */SDFH* */SDFL*

# Static test control nets, a repeater for every stretch of the strip. At
# 100 um the stretches reached 0.55 to 0.77 ns of slew at SS.
STATIC_PORTS         := test_mode
STATIC_BUFFER        := BUFx4_ASAP7_75t_R
STATIC_STEP          := 40
