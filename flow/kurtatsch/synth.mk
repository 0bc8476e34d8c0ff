# ------------------------------------------------------------------------------
# synth.mk  Top synthesis settings
# ------------------------------------------------------------------------------

FLOW_TOP            := kurtatsch

# Package first, then the shared wrappers and the top's own units. The
# partition is a hardened block, read as its abstract views only.
RTL_PACKAGE         := rtl/common/kurtatsch_pkg.sv
RTL_SOURCES         ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE), \
                         $(filter %.sv,$(shell git ls-tree -r --name-only HEAD -- rtl/common rtl/top)))

SDC_FUNC            ?= constraints/kurtatsch/func.sdc

# DFFHQx4 has no scan twin, and scan flops go in by layout script. Clock
# gates are instantiated in the RTL.
SYNTH_DONT_USE      := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF* DFFASRHQN*
SYNTH_EFFORT        := medium

# ------------------------------------------------------------------------------
# Hardened partition
# ------------------------------------------------------------------------------

include flow/abstract/abstract.mk

MACRO_LIBS          += $(PIPE_LIB_SLOW)
FAST_MACRO_LIBS     := $(KIT_MACRO_LIBS) $(PIPE_LIB_FAST)
MACRO_LEFS          += $(PIPE_LEF)
LEVEL_VIEW_FILES    := $(PIPE_LEF) $(PIPE_LIB_SLOW) $(PIPE_LIB_FAST)
LEVEL_GDS           := $(PIPE_GDS)

# Every stage of the top reads the partition's views
$(foreach stage,synth floorplan place cts modes groute droute eco final, \
  $(eval $(LEVEL_DIR)/$(stage)/done: $(PIPE_ABSTRACT)/done))
