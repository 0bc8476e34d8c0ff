# ------------------------------------------------------------------------------
# abstract.mk  Partition views for the top level
# ------------------------------------------------------------------------------

PIPE_TOP                := kurtatsch_pipe
PIPE_DIR                := $(BUILD)/$(PIPE_TOP)
PIPE_ABSTRACT           := $(PIPE_DIR)/abstract

# The views are written from the routed and filled partition
PIPE_ABSTRACT_STAGE     ?= final
PIPE_ABSTRACT_DB        := $(PIPE_DIR)/$(PIPE_ABSTRACT_STAGE)/$(PIPE_TOP).odb
PIPE_ABSTRACT_DEF       := $(PIPE_DIR)/$(PIPE_ABSTRACT_STAGE)/$(PIPE_TOP).def
PIPE_SDC_DIR            := constraints/$(PIPE_TOP)
PIPE_SDC                := $(PIPE_SDC_DIR)/func.sdc

# The partition routes on M1 to M6
ABSTRACT_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6

# Settings of the view sessions
ABSTRACT_TOP            := $(PIPE_TOP)
ABSTRACT_DIR            := $(CURDIR)/$(PIPE_ABSTRACT)
ABSTRACT_DB             := $(CURDIR)/$(PIPE_ABSTRACT_DB)
ABSTRACT_DEF            := $(CURDIR)/$(PIPE_ABSTRACT_DEF)
ABSTRACT_SPEF           := $(ABSTRACT_DIR)/$(PIPE_TOP).spef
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
                  flow/abstract/views.tcl flow/abstract/extract.tcl $(wildcard $(PIPE_SDC_DIR)/*.sdc) \
                  $(PIPE_ABSTRACT_DB) $(PIPE_ABSTRACT_DEF)

$(PIPE_ABSTRACT)/inputs.sha256: FORCE
	@test -f $(PIPE_ABSTRACT_DB) || { echo "flow: no $(PIPE_ABSTRACT_DB), place the partition first"; exit 1; }
	@mkdir -p $(@D)
	@sha256sum $(abstract_files) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(PIPE_TOP) abstract inputs changed"; fi

# One session for each view, since a session with several corners loaded
# writes the slow clock-to-output into every corner's view.
abstract_view = @echo "flow: $(PIPE_TOP) $(1) view, log $(PIPE_ABSTRACT)/$(1).log"; ABSTRACT_VIEW=$(1) ABSTRACT_LIBS="$(2)" ABSTRACT_MACRO_LEFS="$(KIT_MACRO_LEFS)" $(call run_pnr,flow/abstract/views.tcl,$(PIPE_ABSTRACT)/$(1).log)

# The timing views take their parasitics from OpenROAD's extraction of the
# routed partition, which sign-off also runs. The layout tool's own
# extraction gives the partition's nets 9% more capacitance with the same
# rules (tools/README.rst), which the top would read as slower outputs.
$(PIPE_ABSTRACT)/done: $(PIPE_ABSTRACT)/inputs.sha256
	@echo "flow: $(PIPE_TOP) abstract, logs in $(@D)"
	@rm -f $@
	@echo "flow: $(PIPE_TOP) parasitics, log $(PIPE_ABSTRACT)/extract.log"
	EXTRACT_LEFS="$(CELL_LEFS) $(KIT_MACRO_LEFS)" EXTRACT_DEF=$(ABSTRACT_DEF) EXTRACT_SPEF=$(ABSTRACT_SPEF) \
	  $(OPENROAD) flow/abstract/extract.tcl > $(PIPE_ABSTRACT)/extract.log 2>&1
	$(call abstract_view,lef,)
	$(call abstract_view,slow,$(call cell_libs,SS) $(KIT_MACRO_LIBS))
	$(call abstract_view,typical,$(call cell_libs,TT) $(KIT_MACRO_LIBS))
	$(call abstract_view,fast,$(call cell_libs,FF) $(KIT_MACRO_LIBS))
	@touch $@
