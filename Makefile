# ------------------------------------------------------------------------------
# Makefile  Build flow from RTL through global routing
# ------------------------------------------------------------------------------

LEVEL     ?= kurtatsch_pipe
BUILD     ?= build/flow
LEVEL_DIR := $(BUILD)/$(LEVEL)
STAGES    := synth floorplan place cts groute

include flow/common/platform.mk
include tools/tools.mk
include tools/equiv.mk tools/xcheck.mk
include $(wildcard scripts/scan/scan.mk scripts/check/check.mk tools/scan_sim.mk tools/mbist_sim.mk tools/flat_timing.mk)
include $(wildcard $(foreach stage,$(STAGES),flow/$(LEVEL)/$(stage).mk))

OPENROAD  := openroad -exit -no_init
SHELL     := /bin/bash

.PHONY: all synth-pipe place-pipe groute-pipe check-floorplan picture picture-groute $(STAGES) FORCE
.DELETE_ON_ERROR:

all: place-pipe

synth-pipe:
	$(MAKE) LEVEL=kurtatsch_pipe synth

place-pipe:
	$(MAKE) LEVEL=kurtatsch_pipe place picture

groute-pipe:
	$(MAKE) LEVEL=kurtatsch_pipe groute picture-groute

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

place_files      := $(COMMON_FILES) $(COMMON_TCL) $(SDC_FILES) flow/scan/stitch.tcl \
                    $(LEVEL_DIR)/floorplan/$(FLOW_TOP).odb flow/$(LEVEL)/place.mk flow/$(LEVEL)/place.tcl \
                    $(wildcard flow/$(LEVEL)/regions.tcl flow/$(LEVEL)/stitch.tcl)

cts_files        := $(COMMON_FILES) $(COMMON_TCL) $(SDC_FILES) \
                    $(LEVEL_DIR)/place/$(FLOW_TOP).odb flow/$(LEVEL)/cts.mk flow/$(LEVEL)/cts.tcl

groute_files     := $(COMMON_FILES) $(COMMON_TCL) $(SDC_FILES) \
                    $(LEVEL_DIR)/cts/$(FLOW_TOP).odb flow/$(LEVEL)/groute.mk flow/$(LEVEL)/groute.tcl

$(LEVEL_DIR)/floorplan/inputs.sha256: $(LEVEL_DIR)/synth/done
$(LEVEL_DIR)/place/inputs.sha256:     $(LEVEL_DIR)/floorplan/done
$(LEVEL_DIR)/cts/inputs.sha256:       $(LEVEL_DIR)/place/done
$(LEVEL_DIR)/groute/inputs.sha256:    $(LEVEL_DIR)/cts/done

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
	$(call run_pnr,flow/$(LEVEL)/$*.tcl,$(@D)/$*.log)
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
