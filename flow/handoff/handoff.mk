# ------------------------------------------------------------------------------
# handoff.mk  Hand-off views of a routed level
# ------------------------------------------------------------------------------

# FINAL_DIR and FLOW_TOP are set after this file is read, so the final
# stage's files are named here from the level, as every level names them.
HANDOFF_DIR            := build/handoff/$(LEVEL)
HANDOFF_WORK           := build/handoff/work/$(LEVEL)
HANDOFF_STEM           := $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_FINAL          := $(LEVEL_DIR)/final/$(LEVEL)
HANDOFF_MANIFEST       := $(HANDOFF_DIR)/manifest.sha256
HANDOFF_SCRIPT         := flow/handoff/views.tcl
HANDOFF_THREADS        := 4

# Variables given on the command line enter the input hash of every stage,
# and the gds prerequisite would then run the flow again. Point the views at
# another database through the environment instead.
HANDOFF_DB             ?= $(HANDOFF_FINAL).odb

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
HANDOFF_INPUTS          = $(HANDOFF_DB) $(HANDOFF_SCRIPT) flow/handoff/handoff.mk

# A view that is missing or empty fails the recipe and takes the other
# outputs of its session with it
handoff_check           = for file in $(1); do test -s $$file \
                            || { echo "handoff: $$file is missing or empty"; rm -f $(1); exit 1; }; done

# Arguments: view, name of the session, outputs, settings of the session
handoff_session         = @echo "handoff: $(LEVEL) $(2), log $(HANDOFF_WORK)/$(2).log"; \
                          rm -f $(3) $(HANDOFF_MANIFEST); mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK); \
                          HANDOFF_VIEW=$(1) $(4) $(call run_pnr,$(HANDOFF_SCRIPT),$(HANDOFF_WORK)/$(2).log) \
                            || { tail -3 $(HANDOFF_WORK)/$(2).log; rm -f $(3); exit 1; }; \
                          $(call handoff_check,$(3))

.PHONY: handoff

handoff: $(HANDOFF_MANIFEST)
	@echo "handoff: $(LEVEL) views in $(HANDOFF_DIR)"

$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $^) > $(@F)

# ------------------------------------------------------------------------------
# Layout and netlist
# ------------------------------------------------------------------------------

# The final stage writes its database and netlist before done
$(HANDOFF_FINAL).odb $(HANDOFF_FINAL).v: $(LEVEL_DIR)/final/done ;

$(HANDOFF_COPIES): $(HANDOFF_DIR)/%: $(LEVEL_DIR)/final/%
	@rm -f $@ $(HANDOFF_MANIFEST)
	@mkdir -p $(@D)
	cp $< $@
	@$(call handoff_check,$@)

$(HANDOFF_STEM).lef: $(HANDOFF_INPUTS)
	$(call handoff_session,lef,lef,$@)

# ------------------------------------------------------------------------------
# Timing and constraints
# ------------------------------------------------------------------------------

# One session for each corner, since a session with several corners loaded
# writes the slow delays into every corner's view
define handoff_corner
$(HANDOFF_STEM)_$(1).lib $(HANDOFF_STEM)_$(1).spef &: $(HANDOFF_INPUTS) $(HANDOFF_SDC_FILES)
	$$(call handoff_session,timing,$(1),$(HANDOFF_STEM)_$(1).lib $(HANDOFF_STEM)_$(1).spef,HANDOFF_CORNER=$(1) HANDOFF_LIBS="$$(HANDOFF_LIBS_$(1))")
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

$(HANDOFF_SDC): $(HANDOFF_STEM)_%.sdc: $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_STEM)_slow.spef $(HANDOFF_INPUTS) $(HANDOFF_SDC_FILES)
	$(call handoff_session,sdc,$*,$@,HANDOFF_MODE=$* HANDOFF_LIBS="$(HANDOFF_LIBS_slow)")
