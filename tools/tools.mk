# ------------------------------------------------------------------------------
# tools.mk  Commands and options of the installed tools
# ------------------------------------------------------------------------------

# Synthesis
SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_THREADS  := 8
SYNTH_SDC_DIR  := /opt/signoff

# Floorplan, placement and routing
PNR            := laypnr
PNR_FLAGS      := -exit
PNR_THREADS    := 8
FLOW_HOOK_DIR  := $(CURDIR)/tools/hooks

# Simulation and equivalence
SIM            := poppy
EQUIV          := eqcheck

# Recipes, called with the script and the log
run_synth       = $(SYNTH) $(1) > $(2) 2>&1
run_pnr         = $(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1

TOOL_FILES     := tools/tools.mk $(SYNTH_SCRIPT) $(wildcard tools/hooks/*.tcl)

