# ------------------------------------------------------------------------------
# timing.mk  Flat timing of the strip in every mode and corner
# ------------------------------------------------------------------------------

FLAT_BUILD          ?= build/flat
FLAT_MODES          := func shift capture bist
FLAT_CORNERS        := SS FF
FLAT_PATHS          := 20
FLAT_INSTANCES      := $(foreach index,0 1 2 3 4 5 6 7,u_pipe$(index))

# Timer and layout sessions, each with one corner loaded
FLAT_STA            ?= sta -no_splash -exit
FLAT_LAYOUT         ?= openroad -no_splash -threads 4 -exit

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Each level's netlist and parasitics as its sign-off run wrote them
FLAT_SIGNOFF        ?= build/signoff
FLAT_PIPE_NETLIST   ?= $(FLAT_SIGNOFF)/kurtatsch_pipe/layout/final.v
FLAT_PIPE_SPEF_DIR  ?= $(FLAT_SIGNOFF)/kurtatsch_pipe/parasitics
FLAT_TOP_NETLIST    ?= $(FLAT_SIGNOFF)/kurtatsch/layout/final.v
FLAT_TOP_SPEF_DIR   ?= $(FLAT_SIGNOFF)/kurtatsch/parasitics
FLAT_TOP_TIMING_DIR ?= $(FLAT_SIGNOFF)/kurtatsch/timing

FLAT_TOP_SDC_DIR    := constraints/kurtatsch
FLAT_PIPE_SDC_DIR   := constraints/kurtatsch_pipe
FLAT_BLOCK_SDC      := scripts/timing/partitions.sdc

# The kit's clock gate views get a run-time copy without arc conditions
FLAT_LIB_DIR        := $(FLAT_BUILD)/liberty
seq_lib_name         = asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
FLAT_SEQ_LIBS        = $(foreach vt,$(VT_FLAVOURS),$(foreach corner,SS FF, \
                         $(FLAT_LIB_DIR)/$(call seq_lib_name,$(vt),$(corner))))
flat_cell_libs       = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(FLAT_LIB_DIR)/$(notdir $(lib)),$(lib)))

FLAT_LIBS_SS         = $(call flat_cell_libs,$(SLOW_CELL_LIBS)) $(MACRO_LIBS)
FLAT_LIBS_FF         = $(call flat_cell_libs,$(FAST_CELL_LIBS)) $(FAST_MACRO_LIBS)
FLAT_LEFS            = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(FLAT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib scripts/timing/ungate_liberty.py
	@mkdir -p $(@D)
	python3 scripts/timing/ungate_liberty.py $< $@

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# A session runs again when its script, constraints or inputs change. One
# that fails leaves no figures and does not stop the others, and the summary
# then fails on it.
FLAT_SCRIPTS        := scripts/timing/flat.tcl $(FLAT_BLOCK_SDC) \
                       $(wildcard $(FLAT_TOP_SDC_DIR)/*.sdc $(FLAT_PIPE_SDC_DIR)/*.sdc)

export FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_LEFS FLAT_TOP FLAT_NETLISTS FLAT_SPEF FLAT_BLOCK_SPEF
export FLAT_BLOCK_INSTANCES FLAT_SDC FLAT_BLOCK_SDC FLAT_PATHS FLAT_PORT_SDC FLAT_BOUNDARY

# Arguments: view, mode, corner
define flat_session
$(FLAT_BUILD)/$(1)/$(2)/$(3)/summary.tsv: FLAT_MODE   = $(2)
$(FLAT_BUILD)/$(1)/$(2)/$(3)/summary.tsv: FLAT_CORNER = $(3)
$(FLAT_BUILD)/$(1)/$(2)/$(3)/summary.tsv: FLAT_LIBS   = $$(FLAT_LIBS_$(3)) $$(FLAT_VIEW_LIBS_$(1)_$(3))
$(FLAT_BUILD)/$(1)/$(2)/$(3)/summary.tsv: $$(FLAT_SCRIPTS) $$(FLAT_SEQ_LIBS) $$(wildcard $$(FLAT_INPUTS_$(1)))
	@mkdir -p $$(@D)
	@echo "flat timing: $(1) $(2) $(3), log $$(@D)/session.log"
	@FLAT_OUT=$$(@D) $$(FLAT_STA) scripts/timing/flat.tcl > $$(@D)/session.log 2>&1 \
	  || grep '^flat timing' $$(@D)/session.log || echo "flat timing: $(1) $(2) $(3) failed"
endef

flat_summaries       = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(1)/$(mode)/$(corner)/summary.tsv))

# ------------------------------------------------------------------------------
# The strip: top and eight partitions
# ------------------------------------------------------------------------------

strip_spef           = $(FLAT_TOP_SPEF_DIR)/$(FLAT_CORNER).spef
strip_block_spef     = $(FLAT_PIPE_SPEF_DIR)/$(FLAT_CORNER).spef
FLAT_INPUTS_strip    = $(FLAT_PIPE_NETLIST) $(FLAT_TOP_NETLIST) \
                       $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_DIR)/$(corner).spef $(FLAT_PIPE_SPEF_DIR)/$(corner).spef)

$(call flat_summaries,strip): FLAT_TOP             = kurtatsch
$(call flat_summaries,strip): FLAT_NETLISTS        = $(FLAT_PIPE_NETLIST) $(FLAT_TOP_NETLIST)
$(call flat_summaries,strip): FLAT_SPEF            = $(strip_spef)
$(call flat_summaries,strip): FLAT_BLOCK_SPEF      = $(strip_block_spef)
$(call flat_summaries,strip): FLAT_BLOCK_INSTANCES = $(FLAT_INSTANCES)
$(call flat_summaries,strip): FLAT_SDC             = $(FLAT_TOP_SDC_DIR)/$(FLAT_MODE).sdc
$(call flat_summaries,strip): FLAT_PORT_SDC        = $(FLAT_TOP_TIMING_DIR)/$(FLAT_MODE)/$(FLAT_CORNER)/effective.sdc
$(call flat_summaries,strip): FLAT_BOUNDARY        = $(FLAT_INSTANCES)

# ------------------------------------------------------------------------------
# The top on the partition's timing views, as its sign-off reads it
# ------------------------------------------------------------------------------

FLAT_PIPE_VIEW_DIR  ?= $(BUILD)/kurtatsch_pipe/abstract
FLAT_VIEW_LIBS_views_SS = $(FLAT_PIPE_VIEW_DIR)/kurtatsch_pipe_slow.lib
FLAT_VIEW_LIBS_views_FF = $(FLAT_PIPE_VIEW_DIR)/kurtatsch_pipe_fast.lib
FLAT_INPUTS_views    = $(FLAT_TOP_NETLIST) $(FLAT_VIEW_LIBS_views_SS) $(FLAT_VIEW_LIBS_views_FF) \
                       $(foreach corner,$(FLAT_CORNERS),$(FLAT_TOP_SPEF_DIR)/$(corner).spef)

$(call flat_summaries,views): FLAT_TOP             = kurtatsch
$(call flat_summaries,views): FLAT_NETLISTS        = $(FLAT_TOP_NETLIST)
$(call flat_summaries,views): FLAT_SPEF            = $(strip_spef)
$(call flat_summaries,views): FLAT_BLOCK_SPEF      =
$(call flat_summaries,views): FLAT_BLOCK_INSTANCES =
$(call flat_summaries,views): FLAT_SDC             = $(FLAT_TOP_SDC_DIR)/$(FLAT_MODE).sdc
$(call flat_summaries,views): FLAT_PORT_SDC        = $(FLAT_TOP_TIMING_DIR)/$(FLAT_MODE)/$(FLAT_CORNER)/effective.sdc
$(call flat_summaries,views): FLAT_BOUNDARY        = $(FLAT_INSTANCES)

# ------------------------------------------------------------------------------
# The partition alone, under its own constraints
# ------------------------------------------------------------------------------

FLAT_INPUTS_pipe     = $(FLAT_PIPE_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(FLAT_PIPE_SPEF_DIR)/$(corner).spef)

$(call flat_summaries,pipe): FLAT_TOP              = kurtatsch_pipe
$(call flat_summaries,pipe): FLAT_NETLISTS         = $(FLAT_PIPE_NETLIST)
$(call flat_summaries,pipe): FLAT_SPEF             = $(FLAT_PIPE_SPEF_DIR)/$(FLAT_CORNER).spef
$(call flat_summaries,pipe): FLAT_BLOCK_SPEF       =
$(call flat_summaries,pipe): FLAT_BLOCK_INSTANCES  =
$(call flat_summaries,pipe): FLAT_SDC              = $(FLAT_PIPE_SDC_DIR)/$(FLAT_MODE).sdc
$(call flat_summaries,pipe): FLAT_PORT_SDC         =
$(call flat_summaries,pipe): FLAT_BOUNDARY         =

$(foreach view,strip views pipe,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(eval $(call flat_session,$(view),$(mode),$(corner))))))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-pipe flat-timing-extract flat-timing-cases boundary-timing

flat-timing: $(call flat_summaries,strip)
	@python3 scripts/timing/summary.py $(FLAT_BUILD)/strip $(FLAT_MODES) -- $(FLAT_CORNERS)

# Partition boundary paths through the views against the flat strip
boundary-timing: $(call flat_summaries,strip) $(call flat_summaries,views)
	@python3 scripts/timing/boundary.py $(FLAT_BUILD)/views $(FLAT_BUILD)/strip $(FLAT_MODES) -- $(FLAT_CORNERS)

flat-timing-pipe: $(call flat_summaries,pipe)
	@python3 scripts/timing/summary.py $(FLAT_BUILD)/pipe $(FLAT_MODES) -- $(FLAT_CORNERS)

# ------------------------------------------------------------------------------
# Top parasitics from the layout, until the top has a sign-off run
# ------------------------------------------------------------------------------

# The strip then reads them with FLAT_TOP_SPEF_DIR set to the extraction
# folder and FLAT_TOP_NETLIST set to the layout's own netlist.
FLAT_EXTRACT_DEF    ?= build/flow/kurtatsch/final/kurtatsch.def
FLAT_EXTRACT_METHOD ?= routing
FLAT_EXTRACT_DIR    := $(FLAT_BUILD)/extract
FLAT_EXTRACT_LEFS    = $(FLAT_LEFS) $(BUILD)/kurtatsch_pipe/abstract/kurtatsch_pipe.lef
FLAT_EXTRACT_LIBS    = $(FLAT_LIBS_SS) $(BUILD)/kurtatsch_pipe/abstract/kurtatsch_pipe_slow.lib
FLAT_EXTRACT_RULES   = $(RCX_RULES)

export FLAT_EXTRACT_DEF FLAT_EXTRACT_METHOD FLAT_EXTRACT_LEFS FLAT_EXTRACT_LIBS FLAT_EXTRACT_RULES

flat-timing-extract: $(FLAT_SEQ_LIBS)
	@mkdir -p $(FLAT_EXTRACT_DIR)
	FLAT_EXTRACT_SPEF=$(FLAT_EXTRACT_DIR)/SS.spef $(FLAT_LAYOUT) scripts/timing/extract.tcl \
	  > $(FLAT_EXTRACT_DIR)/extract.log 2>&1 || { tail -3 $(FLAT_EXTRACT_DIR)/extract.log; exit 1; }
	@# The kit has one set of wire rules, so both corners read the same file
	cp $(FLAT_EXTRACT_DIR)/SS.spef $(FLAT_EXTRACT_DIR)/FF.spef

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case must make the check fail: a missing SPEF, a net left out of the
# SPEF, and a core period cut in a copy of the partition's constraints.
flat-timing-cases: $(FLAT_SEQ_LIBS)
	FLAT_LIBS="$(FLAT_LIBS_SS)" FLAT_STA="$(FLAT_STA)" tests/cases/timing/expect_failures.sh \
	  $(FLAT_BUILD)/cases $(FLAT_PIPE_NETLIST) $(FLAT_PIPE_SPEF_DIR)/SS.spef
