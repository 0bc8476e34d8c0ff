# ------------------------------------------------------------------------------
# Makefile  Build flow from RTL through global routing
# ------------------------------------------------------------------------------

LEVEL     ?= kurtatsch_pipe
BUILD     ?= build/flow
LEVEL_DIR := $(BUILD)/$(LEVEL)
STAGES    := synth floorplan place cts modes groute droute eco final

include flow/common/platform.mk
include tools/tools.mk
include tools/equiv.mk tools/xcheck.mk
include $(wildcard scripts/scan/scan.mk scripts/check/check.mk scripts/timing/timing.mk tools/scan_sim.mk tools/mbist_sim.mk \
                    flow/handoff/handoff.mk)
include $(wildcard $(foreach stage,$(STAGES),flow/$(LEVEL)/$(stage).mk))

OPENROAD  := openroad -exit -no_init
SHELL     := /bin/bash

.PHONY: all synth-pipe place-pipe groute-pipe route-pipe check-floorplan picture picture-groute $(STAGES) FORCE
.DELETE_ON_ERROR:

all: place-pipe

synth-pipe:
	$(MAKE) LEVEL=kurtatsch_pipe synth

place-pipe:
	$(MAKE) LEVEL=kurtatsch_pipe place picture

groute-pipe:
	$(MAKE) LEVEL=kurtatsch_pipe groute picture-groute

route-pipe:
	$(MAKE) LEVEL=kurtatsch_pipe gds

$(STAGES): %: $(LEVEL_DIR)/%/done

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage runs again when the content of one of its inputs changes, not its
# date. Each stage keeps a hash of its input files and of the settings given
# on the command line, and the hash file is rewritten only when it differs.
COMMON_TCL       := $(wildcard flow/common/*.tcl)
COMMON_FILES     := Makefile flow/common/platform.mk $(TOOL_FILES)
SDC_FILES        := $(wildcard $(dir $(SDC_FUNC))*.sdc)

synth_files      := $(COMMON_FILES) $(RTL_SOURCES) $(SDC_FILES) flow/$(LEVEL)/synth.mk

floorplan_files  := $(COMMON_FILES) $(COMMON_TCL) $(SDC_FILES) flow/scan/swap.tcl \
                    $(LEVEL_DIR)/synth/$(FLOW_TOP).v flow/$(LEVEL)/floorplan.mk \
                    $(foreach script,floorplan macros pins pdn,flow/$(LEVEL)/$(script).tcl)

place_files      := $(COMMON_FILES) $(COMMON_TCL) $(SDC_FILES) flow/scan/stitch.tcl flow/scan/trace.tcl \
                    $(LEVEL_DIR)/floorplan/$(FLOW_TOP).odb flow/$(LEVEL)/place.mk flow/$(LEVEL)/place.tcl \
                    $(wildcard flow/$(LEVEL)/regions.tcl flow/$(LEVEL)/stitch.tcl)

# Stages from the clock tree on are shared by the levels, unless a level has
# a script of its own. Settings of one stage, such as the modes to repair,
# are read by later ones too, so each of these stages hashes all of the
# level's settings.
stage_script      = $(firstword $(wildcard flow/$(LEVEL)/$(1).tcl) flow/stages/$(1).tcl)
LAYOUT_STAGES    := cts modes groute droute eco final
previous_cts     := place
previous_modes   := cts
previous_groute  := modes
previous_droute  := groute
previous_eco     := droute
previous_final   := eco

$(foreach stage,$(LAYOUT_STAGES),$(eval $(stage)_files := $$(COMMON_FILES) $$(COMMON_TCL) $$(SDC_FILES) \
  $$(LEVEL_DIR)/$(previous_$(stage))/$$(FLOW_TOP).odb $$(wildcard flow/$$(LEVEL)/*.mk) $$(call stage_script,$(stage)) \
  $$(LEVEL_VIEW_FILES) $$(LEVEL_STAGE_FILES)))
$(foreach stage,$(LAYOUT_STAGES),$(eval $$(LEVEL_DIR)/$(stage)/inputs.sha256: $$(LEVEL_DIR)/$(previous_$(stage))/done))

$(LEVEL_DIR)/floorplan/inputs.sha256: $(LEVEL_DIR)/synth/done
$(LEVEL_DIR)/place/inputs.sha256:     $(LEVEL_DIR)/floorplan/done

$(LEVEL_DIR)/%/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_files) && echo '$(MAKEOVERRIDES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(LEVEL) $* inputs changed"; fi

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Every setting reaches the stage scripts as an environment variable.
.EXPORT_ALL_VARIABLES:

FLOW_DONT_USE      := $(SYNTH_DONT_USE)
FLOW_DIR           := $(CURDIR)/flow
FLOW_LEVEL_DIR     := $(CURDIR)/$(LEVEL_DIR)
FLOW_LEVEL_SCRIPTS := $(CURDIR)/flow/$(LEVEL)
FLOW_SDC           := $(CURDIR)/$(SDC_FUNC)
FLOW_THREADS       := $(PNR_THREADS)

SYNTH_TOP          := $(FLOW_TOP)
SYNTH_OUT          := $(CURDIR)/$(LEVEL_DIR)/synth
SYNTH_SOURCES       = $(RTL_SOURCES)
SYNTH_SDC           = $(SDC_FUNC)
SYNTH_CELL_LIBS     = $(SLOW_CELL_LIBS)
SYNTH_MACRO_LIBS    = $(MACRO_LIBS)
SYNTH_TECH_LEF      = $(TECH_LEF)
SYNTH_CELL_LEFS     = $(CELL_LEFS)
SYNTH_MACRO_LEFS    = $(MACRO_LEFS)

$(LEVEL_DIR)/synth/done: $(LEVEL_DIR)/synth/inputs.sha256
	@echo "flow: $(LEVEL) synth, log $(@D)/synth.log"
	@rm -f $@
	$(call run_synth,$(SYNTH_SCRIPT),$(@D)/synth.log)
	@touch $@

FLOW_NETLIST       := $(CURDIR)/$(LEVEL_DIR)/synth/$(FLOW_TOP).v
$(LEVEL_DIR)/%/done: FLOW_STAGE_DIR = $(CURDIR)/$(@D)

$(LEVEL_DIR)/%/done: $(LEVEL_DIR)/%/inputs.sha256
	@echo "flow: $(LEVEL) $*, log $(@D)/$*.log"
	@rm -f $@
	$(call run_pnr,$(call stage_script,$*),$(@D)/$*.log)
	@touch $@

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

CHECK_DEF          := $(CURDIR)/$(LEVEL_DIR)/place/$(FLOW_TOP).def
CHECK_CHAINS       := $(CURDIR)/$(LEVEL_DIR)/place/scan_chains.txt
PICTURE            := $(CURDIR)/$(LEVEL_DIR)/place/$(FLOW_TOP).png

check-floorplan: $(LEVEL_DIR)/place/done
	$(OPENROAD) scripts/check/floorplan.tcl 2>&1 | tee $(LEVEL_DIR)/place/check.log; exit $${PIPESTATUS[0]}

picture: $(LEVEL_DIR)/place/done
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl > $(LEVEL_DIR)/place/picture.log 2>&1

picture-groute: CHECK_DEF = $(CURDIR)/$(LEVEL_DIR)/groute/$(FLOW_TOP).def
picture-groute: PICTURE   = $(CURDIR)/$(LEVEL_DIR)/groute/$(FLOW_TOP).png
picture-groute: $(LEVEL_DIR)/groute/done
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl > $(LEVEL_DIR)/groute/picture.log 2>&1
include scripts/ci/ci.mk

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

GDS_TECHNOLOGY     := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS           = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
GDS_ALLOW_EMPTY    := fakeregfile_.*
FINAL_DIR          := $(LEVEL_DIR)/final

.PHONY: gds
gds: $(FINAL_DIR)/$(FLOW_TOP).gds

$(FINAL_DIR)/$(FLOW_TOP).gds: $(FINAL_DIR)/done flow/common/gds.py $(LEVEL_GDS)
	@echo "flow: $(LEVEL) gds, log $(FINAL_DIR)/gds.log"
	klayout -zz -r flow/common/gds.py \
	  -rd technology=$(GDS_TECHNOLOGY) \
	  -rd def_file=$(FINAL_DIR)/$(FLOW_TOP).def \
	  -rd lef_files="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" \
	  -rd gds_files="$(abspath $(GDS_CELLS) $(LEVEL_GDS))" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd out_file=$@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -5 $(FINAL_DIR)/gds.log; rm -f $@; exit 1; }
