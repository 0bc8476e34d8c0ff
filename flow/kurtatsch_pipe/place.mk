# ------------------------------------------------------------------------------
# place.mk  Partition scan stitching and placement settings
# ------------------------------------------------------------------------------

# Scan chains
SCAN_CHAINS          := $(shell sed -n 's/.*localparam int PIPE_SCAN_CHAINS *= *\([0-9]*\);.*/\1/p' rtl/common/kurtatsch_pkg.sv)
SCAN_IN              := scan_in
SCAN_OUT             := scan_out
SCAN_LOCKUP_CELL     := DLLx1_ASAP7_75t_R
SCAN_CLOCK_PASS      := BUF* INV* HB* ICG*
SCAN_NO_END          := *sync_stage0*
SCAN_PORT_BUFFER     := BUFx2_ASAP7_75t_R

# Global placement
PLACE_DENSITY        := 0.68

# Routing layers, which the placer's congestion estimate uses too
ROUTE_LAYERS_SIGNAL  := M2-M6
ROUTE_LAYERS_CLOCK   := M4-M6
