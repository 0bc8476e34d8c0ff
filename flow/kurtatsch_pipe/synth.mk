# ------------------------------------------------------------------------------
# synth.mk  Partition synthesis settings
# ------------------------------------------------------------------------------

FLOW_TOP            := kurtatsch_pipe

# Package first, then the shared wrappers and the partition's units
RTL_PACKAGE         := rtl/common/kurtatsch_pkg.sv
RTL_SOURCES         ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE), \
                         $(filter %.sv,$(shell git ls-tree -r --name-only HEAD -- rtl/common rtl/pipe)))

SDC_FUNC            ?= constraints/kurtatsch_pipe/func.sdc

# DFFHQx4 has no scan twin, and scan flops go in by layout script. The full
# and half adder cells are slow at the slow corner (over 120 ps a stage) and
# made ripple chains of the prefix sum and decision compares; without them
# placed timing went from -50 to -14 ps for 8% more area.
SYNTH_DONT_USE      := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* DFFASRHQN* FAx1_* HAxp5_*
SYNTH_EFFORT        := medium
