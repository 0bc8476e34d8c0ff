# ------------------------------------------------------------------------------
# handoff.mk  Hand-off set of a routed level
# ------------------------------------------------------------------------------

# FINAL_DIR and FLOW_TOP are set after this file is read, so the final
# stage's files are named here from the level, as every level names them.
HANDOFF_DIR            ?= build/handoff/$(LEVEL)
HANDOFF_WORK           ?= build/handoff/work/$(LEVEL)
HANDOFF_STEM           := $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_FINAL          := $(LEVEL_DIR)/final/$(LEVEL)
HANDOFF_MANIFEST_NAME  := manifest.txt
HANDOFF_MANIFEST       := $(HANDOFF_DIR)/$(HANDOFF_MANIFEST_NAME)
HANDOFF_STAMPS         := $(HANDOFF_WORK)/stamps
HANDOFF_SCRIPT         := flow/handoff/views.tcl
HANDOFF_TOOL           := flow/handoff/handoff.py
HANDOFF_FLOW           ?= $(BUILD)
HANDOFF_THREADS        := 4

# Variables given on the command line enter the input hash of every stage,
# and the gds prerequisite would then run the flow again. Point the views at
# another database, and the set at another folder, through the environment
# instead.
HANDOFF_DB             ?= $(HANDOFF_FINAL).odb
HANDOFF_DEF            ?= $(HANDOFF_FINAL).def

# Runs of the flow that a set is built from. The top's GDS, scan chains and
# BIST runs read the partition's layout and netlist.
HANDOFF_RUNS_kurtatsch_pipe := kurtatsch_pipe
HANDOFF_RUNS_kurtatsch      := kurtatsch kurtatsch_pipe
HANDOFF_RUNS           := $(HANDOFF_RUNS_$(LEVEL))

# ------------------------------------------------------------------------------
# Constraints and corners
# ------------------------------------------------------------------------------

HANDOFF_SDC_DIR        := constraints/$(LEVEL)
HANDOFF_SDC_FILES      := $(wildcard $(HANDOFF_SDC_DIR)/*.sdc)
HANDOFF_TIMING_MODE    := func
HANDOFF_MODES          := func capture shift bist
HANDOFF_CORNERS        := slow typical fast

# The register files have one view for every corner. The top reads the
# partition's view of each corner, which abstract.mk sets for the top only.
handoff_macro_libs      = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
HANDOFF_LIBS_slow       = $(call cell_libs,SS) $(handoff_macro_libs) $(PIPE_LIB_SLOW)
HANDOFF_LIBS_typical    = $(call cell_libs,TT) $(handoff_macro_libs) $(PIPE_LIB_TYPICAL)
HANDOFF_LIBS_fast       = $(call cell_libs,FF) $(handoff_macro_libs) $(PIPE_LIB_FAST)

# The partition's LEF is blocked over the core on the layers it routes on,
# as its abstract for the top is
HANDOFF_BLOCKED_kurtatsch_pipe := M1 M2 M3 M4 M5 M6
HANDOFF_BLOCKED_LAYERS := $(HANDOFF_BLOCKED_$(LEVEL))

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

HANDOFF_COPIES         := $(HANDOFF_STEM).gds $(HANDOFF_STEM).v
HANDOFF_TIMING         := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEM)_$(corner).lib $(HANDOFF_STEM)_$(corner).spef)
HANDOFF_SDC            := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_STEM)_$(mode).sdc)
HANDOFF_VIEWS          := $(HANDOFF_COPIES) $(HANDOFF_STEM).lef $(HANDOFF_TIMING) $(HANDOFF_SDC)
HANDOFF_INPUTS          = $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_SCRIPT) flow/abstract/extract.tcl flow/handoff/handoff.mk

# Scan and BIST results. The partition has no TAP, so its register files
# are run through the top's TAP, and those runs go into the top's set.
HANDOFF_SCAN_FILES     := $(HANDOFF_STEM)_scan_chains.txt $(HANDOFF_STEM)_scan_checks.txt $(HANDOFF_STEM)_scan_shift.txt
HANDOFF_MBIST_FILES_kurtatsch := $(HANDOFF_STEM)_mbist_good.txt $(HANDOFF_STEM)_mbist_stuck.txt
HANDOFF_RESULTS        := $(HANDOFF_SCAN_FILES) $(HANDOFF_MBIST_FILES_$(LEVEL))
HANDOFF_FILES          := $(HANDOFF_VIEWS) $(HANDOFF_RESULTS)

# A view that is missing or empty fails the recipe and takes the other
# outputs of its session with it
handoff_check           = for file in $(1); do test -s $$file \
                            || { echo "handoff: $$file is missing or empty"; rm -f $(1); exit 1; }; done

# Arguments: files, their sources
handoff_stamp           = python3 $(HANDOFF_TOOL) stamp $(1) --stamps $(HANDOFF_STAMPS) --flow $(HANDOFF_FLOW) \
                            --levels $(HANDOFF_RUNS) --sources $(2) || { rm -f $(1); exit 1; }

# Arguments: view, name of the session, outputs, settings of the session
handoff_session         = @echo "handoff: $(LEVEL) $(2), log $(HANDOFF_WORK)/$(2).log"; \
                          rm -f $(3) $(HANDOFF_MANIFEST); mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK); \
                          HANDOFF_VIEW=$(1) $(4) $(call run_pnr,$(HANDOFF_SCRIPT),$(HANDOFF_WORK)/$(2).log) \
                            || { tail -3 $(HANDOFF_WORK)/$(2).log; rm -f $(3); exit 1; }; \
                          $(call handoff_check,$(3)); \
                          $(call handoff_stamp,$(3),$^)

handoff_verify          = python3 $(HANDOFF_TOOL) check --set $(HANDOFF_DIR) --manifest $(HANDOFF_MANIFEST_NAME) \
                            --flow $(HANDOFF_FLOW) --level $(LEVEL)

.PHONY: handoff handoff-check handoff-cases

handoff: $(HANDOFF_MANIFEST)
	@$(handoff_verify)
	@echo "handoff: $(LEVEL) set in $(HANDOFF_DIR)"

# Reads the set as it stands and builds nothing
handoff-check:
	@$(handoff_verify)

$(HANDOFF_MANIFEST): $(HANDOFF_FILES) $(HANDOFF_TOOL)
	@python3 $(HANDOFF_TOOL) manifest $(HANDOFF_FILES) --out $@ --stamps $(HANDOFF_STAMPS) --level $(LEVEL)

# ------------------------------------------------------------------------------
# Layout and netlist
# ------------------------------------------------------------------------------

# The final stage writes its database, layout and netlist before done
$(HANDOFF_FINAL).odb $(HANDOFF_FINAL).def $(HANDOFF_FINAL).v: $(LEVEL_DIR)/final/done ;

$(HANDOFF_COPIES): $(HANDOFF_DIR)/%: $(LEVEL_DIR)/final/%
	@rm -f $@ $(HANDOFF_MANIFEST)
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_check,$@)
	@$(call handoff_stamp,$@,$^)

$(HANDOFF_STEM).lef: $(HANDOFF_INPUTS)
	$(call handoff_session,lef,lef,$@)

# ------------------------------------------------------------------------------
# Timing and constraints
# ------------------------------------------------------------------------------

# One session for each corner, since a session with several corners loaded
# writes the slow delays into every corner's view. The parasitics come from
# OpenROAD's extraction, which sign-off also runs, because the layout tool's
# own gives 9% more capacitance with the same rules (tools/README.rst).
define handoff_corner
$(HANDOFF_STEM)_$(1).lib $(HANDOFF_STEM)_$(1).spef &: $(HANDOFF_INPUTS) $(HANDOFF_SDC_FILES)
	@echo "handoff: $(LEVEL) $(1) parasitics, log $(HANDOFF_WORK)/extract_$(1).log"
	@rm -f $(HANDOFF_STEM)_$(1).lib $(HANDOFF_STEM)_$(1).spef $(HANDOFF_MANIFEST); mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@EXTRACT_LEFS="$$(CELL_LEFS) $$(MACRO_LEFS)" EXTRACT_DEF=$$(HANDOFF_DEF) EXTRACT_SPEF=$(HANDOFF_STEM)_$(1).spef \
	  $$(OPENROAD) flow/abstract/extract.tcl > $(HANDOFF_WORK)/extract_$(1).log 2>&1 \
	  || { tail -3 $(HANDOFF_WORK)/extract_$(1).log; rm -f $(HANDOFF_STEM)_$(1).spef; exit 1; }
	@$$(call handoff_check,$(HANDOFF_STEM)_$(1).spef)
	@$$(call handoff_stamp,$(HANDOFF_STEM)_$(1).spef,$$^)
	$$(call handoff_session,timing,$(1),$(HANDOFF_STEM)_$(1).lib,HANDOFF_CORNER=$(1) HANDOFF_LIBS="$$(HANDOFF_LIBS_$(1))")
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

$(HANDOFF_SDC): $(HANDOFF_STEM)_%.sdc: $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_STEM)_slow.spef $(HANDOFF_INPUTS) $(HANDOFF_SDC_FILES)
	$(call handoff_session,sdc,$*,$@,HANDOFF_MODE=$* HANDOFF_LIBS="$(HANDOFF_LIBS_slow)")

# ------------------------------------------------------------------------------
# Scan and BIST runs
# ------------------------------------------------------------------------------

# The runs are made by the scan and BIST targets on the routed netlists,
# and run again when a file they read is newer than their log. Each make
# starts from the environment that this one started with, since every
# variable here is exported and the layout stages hash some of them.
handoff_env             = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
                            $(foreach variable,$(.VARIABLES),$(if $(filter file override command,$(firstword $(origin $(variable)))),-u $(variable)))
handoff_make            = $(handoff_env) $(MAKE) --no-print-directory

handoff_def             = build/flow/$(1)/final/$(1).def
handoff_netlist         = build/flow/$(1)/final/$(1).v
HANDOFF_SCAN_DIR       := build/scan/final
HANDOFF_MBIST_DIR      := build/mbist
HANDOFF_PACKAGE        := rtl/common/kurtatsch_pkg.sv
HANDOFF_PIPE_CHAINS    := $(HANDOFF_SCAN_DIR)/kurtatsch_pipe/scan_chains.txt
HANDOFF_NETLISTS_kurtatsch_pipe := $(call handoff_netlist,kurtatsch_pipe)
HANDOFF_NETLISTS_kurtatsch      := $(call handoff_netlist,kurtatsch) $(call handoff_netlist,kurtatsch_pipe)

HANDOFF_CHAIN_INPUTS   := scripts/scan/chains.tcl scripts/scan/scan.mk $(HANDOFF_PACKAGE)
HANDOFF_SHIFT_INPUTS   := scripts/scan/scan.mk tools/scan_sim.mk $(HANDOFF_PACKAGE) $(wildcard tb/scan/*.sv tb/models/*.sv)
HANDOFF_MBIST_INPUTS   := tools/mbist_sim.mk $(HANDOFF_PACKAGE) tb/mbist/kt_mbist_netlist_tb.sv $(wildcard tb/models/*.sv)
HANDOFF_STUCK_INPUTS   := tb/mbist/stuck_netlist.py $(wildcard tb/models/stuck/*)

# The top's chains run through the partition's, which are traced first and
# given to the top's make so that it does not trace them again.
HANDOFF_CHAIN_PREVIOUS_kurtatsch := $(HANDOFF_PIPE_CHAINS)

define handoff_scan_runs
$(HANDOFF_SCAN_DIR)/$(1)/scan_chains.txt: $(call handoff_def,$(1)) $(HANDOFF_CHAIN_INPUTS) $(HANDOFF_CHAIN_PREVIOUS_$(1))
	@echo "handoff: $(1) scan chains traced again from the routed layout"
	@$$(handoff_make) LEVEL=$(1) SCAN_STAGE=final SCAN_PIPE_CHAINS=$(HANDOFF_PIPE_CHAINS) scan-chains

$(HANDOFF_SCAN_DIR)/$(1)/sim/shift.log: $(HANDOFF_SCAN_DIR)/$(1)/scan_chains.txt $(HANDOFF_NETLISTS_$(1)) $(HANDOFF_SHIFT_INPUTS)
	@echo "handoff: $(1) scan shift run again"
	@$$(handoff_make) LEVEL=$(1) SCAN_STAGE=final scan-sim

.PRECIOUS: $(HANDOFF_SCAN_DIR)/$(1)/scan_chains.txt $(HANDOFF_SCAN_DIR)/$(1)/sim/shift.log
endef

$(foreach level,kurtatsch_pipe kurtatsch,$(eval $(call handoff_scan_runs,$(level))))

HANDOFF_MBIST_NETLISTS  = MBIST_TOP_NETLIST=$(call handoff_netlist,kurtatsch) MBIST_PIPE_NETLIST=$(call handoff_netlist,kurtatsch_pipe)

$(HANDOFF_MBIST_DIR)/good/sim.log: $(HANDOFF_NETLISTS_kurtatsch) $(HANDOFF_MBIST_INPUTS)
	@echo "handoff: memory BIST run again with good models"
	@$(handoff_make) $(HANDOFF_MBIST_NETLISTS) mbist-sim

$(HANDOFF_MBIST_DIR)/stuck/sim.log: $(HANDOFF_NETLISTS_kurtatsch) $(HANDOFF_MBIST_INPUTS) $(HANDOFF_STUCK_INPUTS)
	@echo "handoff: memory BIST run again with the stuck model"
	@$(handoff_make) $(HANDOFF_MBIST_NETLISTS) mbist-sim-stuck

# A failed run keeps its log, and the result below then stops on it
.PRECIOUS: $(HANDOFF_MBIST_DIR)/good/sim.log $(HANDOFF_MBIST_DIR)/stuck/sim.log

# ------------------------------------------------------------------------------
# Result files
# ------------------------------------------------------------------------------

HANDOFF_CHAINS         ?= $(HANDOFF_SCAN_DIR)/$(LEVEL)/scan_chains.txt
HANDOFF_CHAIN_LOG      ?= $(HANDOFF_SCAN_DIR)/$(LEVEL)/scan_chains.log
HANDOFF_SHIFT_LOG      ?= $(HANDOFF_SCAN_DIR)/$(LEVEL)/sim/shift.log
HANDOFF_MBIST_LOG      ?= $(HANDOFF_MBIST_DIR)/good/sim.log
HANDOFF_STUCK_LOG      ?= $(HANDOFF_MBIST_DIR)/stuck/sim.log
HANDOFF_NETLISTS       := $(HANDOFF_NETLISTS_$(LEVEL))
HANDOFF_RESULT_INPUTS  := $(HANDOFF_TOOL) flow/handoff/handoff.mk

# Arguments: output, log, options of the result
handoff_comma          := ,
handoff_result          = @rm -f $(1) $(HANDOFF_MANIFEST); mkdir -p $(HANDOFF_DIR); \
                          python3 $(HANDOFF_TOOL) result $(1) --log $(2) $(3) || exit 1; \
                          $(call handoff_stamp,$(1),$^); \
                          echo "handoff: $(LEVEL) $(notdir $(1)) from $(2)"

# The chain file as the scan scripts write it, traced from the routed layout
$(HANDOFF_STEM)_scan_chains.txt: $(HANDOFF_CHAINS) $(HANDOFF_FINAL).def $(HANDOFF_RESULT_INPUTS)
	$(call handoff_result,$@,$<,--expect '^result PASS$$' \
	  --mention $< 'traced from $(HANDOFF_FINAL).def')

$(HANDOFF_CHAIN_LOG): $(HANDOFF_CHAINS) ;

$(HANDOFF_STEM)_scan_checks.txt: $(HANDOFF_CHAIN_LOG) $(HANDOFF_CHAINS) $(HANDOFF_RESULT_INPUTS)
	$(call handoff_result,$@,$<,--title '$(LEVEL) scan chain checks on the routed layout' \
	  --keep '^(PASS|FAIL)  |^chain +length|^[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+$$|^chains: ' \
	  --expect '^chains: $(LEVEL) PASS$(handoff_comma) chain file $(HANDOFF_CHAINS)$$' --reject '^FAIL')

$(HANDOFF_STEM)_scan_shift.txt: $(HANDOFF_SHIFT_LOG) $(HANDOFF_CHAINS) $(HANDOFF_NETLISTS) $(HANDOFF_RESULT_INPUTS)
	$(call handoff_result,$@,$<,--title '$(LEVEL) scan shift through every chain of the routed netlists' \
	  --keep '^SCAN' --expect '^SCAN PASS ' --reject 'MISMATCH|^SCAN (FAIL|ERROR)' \
	  --mention $< 'chain file $(abspath $(HANDOFF_CHAINS))' \
	  $(foreach netlist,$(HANDOFF_NETLISTS),--mention $(dir $<)files.f $(abspath $(netlist))))

# Good models leave every fail bit clear, and the stuck model sets exactly
# its own. The bench judges both against what it is told to expect.
$(HANDOFF_STEM)_mbist_good.txt: $(HANDOFF_MBIST_LOG) $(HANDOFF_NETLISTS) $(HANDOFF_RESULT_INPUTS)
	$(call handoff_result,$@,$<,--title 'memory BIST through the TAP with good register file models' \
	  --keep '^MBIST' --status $(dir $<)status --expect '^MBIST PASS$$' --expect '^MBIST fail bits: none$$' \
	  --reject '^MBIST (ERROR|FAIL)' \
	  $(foreach netlist,$(HANDOFF_NETLISTS),--mention $(dir $<)files.f $(abspath $(netlist))))

$(HANDOFF_STEM)_mbist_stuck.txt: $(HANDOFF_STUCK_LOG) $(HANDOFF_NETLISTS) $(HANDOFF_RESULT_INPUTS)
	$(call handoff_result,$@,$<,--title 'memory BIST through the TAP with one stuck bit in pipe $(MBIST_STUCK_PIPE) macro $(MBIST_STUCK_MACRO)' \
	  --keep '^MBIST' --status $(dir $<)status --expect '^MBIST PASS$$' \
	  --expect '^MBIST fail bits: pipe $(MBIST_STUCK_PIPE) macro $(MBIST_STUCK_MACRO) \(1\)$$' \
	  --reject '^MBIST (ERROR|FAIL)' \
	  --mention $(dir $<)files.f $(abspath $(call handoff_netlist,kurtatsch_pipe)))

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case damages a copy of the partition's set or points one result at
# a damaged log, and names the failure it must print. Both sets must be
# built first.
handoff-cases:
	@$(handoff_env) tests/cases/handoff/expect_failures.sh build/handoff/cases
