# ------------------------------------------------------------------------------
# abstract.mk  Partition views for the top level
# ------------------------------------------------------------------------------

PIPE_TOP                := kurtatsch_pipe
PIPE_DIR                := $(BUILD)/$(PIPE_TOP)
PIPE_ABSTRACT           := $(PIPE_DIR)/abstract

# The views are written from the routed and filled partition
PIPE_ABSTRACT_STAGE     ?= final
PIPE_ABSTRACT_DB        := $(PIPE_DIR)/$(PIPE_ABSTRACT_STAGE)/$(PIPE_TOP).odb
PIPE_SDC_DIR            := constraints/$(PIPE_TOP)
PIPE_SDC                := $(PIPE_SDC_DIR)/func.sdc

# The partition routes on M1 to M6
ABSTRACT_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6

# Settings of the view sessions
ABSTRACT_TOP            := $(PIPE_TOP)
ABSTRACT_DIR            := $(CURDIR)/$(PIPE_ABSTRACT)
ABSTRACT_DB             := $(CURDIR)/$(PIPE_ABSTRACT_DB)
ABSTRACT_SDC_DIR        := $(CURDIR)/$(PIPE_SDC_DIR)
ABSTRACT_SDC            := $(CURDIR)/$(PIPE_SDC)

PIPE_LEF                := $(PIPE_ABSTRACT)/$(PIPE_TOP).lef
PIPE_LIB_SLOW           := $(PIPE_ABSTRACT)/$(PIPE_TOP)_slow.lib
PIPE_LIB_TYPICAL        := $(PIPE_ABSTRACT)/$(PIPE_TOP)_typical.lib
PIPE_LIB_FAST           := $(PIPE_ABSTRACT)/$(PIPE_TOP)_fast.lib
PIPE_GDS                := $(PIPE_DIR)/final/$(PIPE_TOP).gds

KIT_MACRO_LIBS           = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
KIT_MACRO_LEFS           = $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

.PHONY: abstract

abstract: $(PIPE_ABSTRACT)/done

abstract_files := Makefile flow/common/platform.mk $(TOOL_FILES) flow/abstract/abstract.mk \
                  flow/abstract/views.tcl $(wildcard $(PIPE_SDC_DIR)/*.sdc) $(PIPE_ABSTRACT_DB)

$(PIPE_ABSTRACT)/inputs.sha256: FORCE
	@test -f $(PIPE_ABSTRACT_DB) || { echo "flow: no $(PIPE_ABSTRACT_DB), place the partition first"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(abstract_files) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(PIPE_TOP) abstract inputs changed"; fi

# One session for each view, since a session with several corners loaded
# writes the slow clock-to-output into every corner's view.
abstract_view = @echo "flow: $(PIPE_TOP) $(1) view, log $(PIPE_ABSTRACT)/$(1).log"; ABSTRACT_VIEW=$(1) ABSTRACT_LIBS="$(2)" ABSTRACT_MACRO_LEFS="$(KIT_MACRO_LEFS)" $(call run_pnr,flow/abstract/views.tcl,$(PIPE_ABSTRACT)/$(1).log)

$(PIPE_ABSTRACT)/done: $(PIPE_ABSTRACT)/inputs.sha256
	@echo "flow: $(PIPE_TOP) abstract, logs in $(@D)"
	@rm -f $@
	$(call abstract_view,lef,)
	$(call abstract_view,slow,$(call cell_libs,SS) $(KIT_MACRO_LIBS))
	$(call abstract_view,typical,$(call cell_libs,TT) $(KIT_MACRO_LIBS))
	$(call abstract_view,fast,$(call cell_libs,FF) $(KIT_MACRO_LIBS))
	@touch $@
