# ------------------------------------------------------------------------------
# check.mk  Layout target checks of both levels
# ------------------------------------------------------------------------------

CHECK_BUILD    ?= build/check
CHECK_STAGE    ?= place
CHECK_LAYOUT    = $(CURDIR)/$(LEVEL_DIR)/$(CHECK_STAGE)/$(FLOW_TOP).def
CHECK_NETLIST   = $(CURDIR)/$(LEVEL_DIR)/synth/$(FLOW_TOP).v
CHECK_BUMPS     = $(CURDIR)/scripts/power/bumps.toml
CHECK_CASE_DEF  = $(CHECK_LAYOUT)

.PHONY: check-layout check-layout-pipe check-layout-top check-cases check-cases-pipe check-cases-top

# ------------------------------------------------------------------------------
# Checks of one level
# ------------------------------------------------------------------------------

# The layout is read as it stands: these targets never run a flow stage.
check-layout:
	@mkdir -p $(CHECK_BUILD)
	CHECK_DEF=$(CHECK_LAYOUT) $(OPENROAD) scripts/check/floorplan.tcl 2>&1 \
	  | tee $(CHECK_BUILD)/$(LEVEL)-$(CHECK_STAGE).log; exit $${PIPESTATUS[0]}

check-layout-pipe:
	$(MAKE) --no-print-directory LEVEL=kurtatsch_pipe check-layout

check-layout-top:
	$(MAKE) --no-print-directory LEVEL=kurtatsch check-layout

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case edits a copy of the level's layout and names the checks that
# must fail on it.
check-cases:
	tests/cases/check/expect_failures.sh $(LEVEL) $(CHECK_CASE_DEF) $(CURDIR)/$(CHECK_BUILD)/cases/$(LEVEL)

check-cases-pipe:
	$(MAKE) --no-print-directory LEVEL=kurtatsch_pipe check-cases

check-cases-top:
	$(MAKE) --no-print-directory LEVEL=kurtatsch check-cases

# ------------------------------------------------------------------------------
# Pictures of the routed levels
# ------------------------------------------------------------------------------

picture-routed-top: PICTURE_DEF        = $(CURDIR)/build/flow/kurtatsch/final/kurtatsch.def
picture-routed-top: PICTURE            = $(CURDIR)/runs/kurtatsch_final.png
picture-routed-top: PICTURE_RESOLUTION = 0.6
picture-routed-top: PICTURE_HIDE       = Nets/Signal Nets/Power Nets/Ground Layers/M7 Layers/M8 Layers/M9
picture-routed-top:
	@mkdir -p $(CHECK_BUILD)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture/routed.tcl > $(CHECK_BUILD)/picture-routed-top.log 2>&1

# The partition keeps its M5 and M6 grid over the cells
picture-routed-pipe: PICTURE_DEF        = $(CURDIR)/build/flow/kurtatsch_pipe/final/kurtatsch_pipe.def
picture-routed-pipe: PICTURE            = $(CURDIR)/runs/kurtatsch_pipe_final.png
picture-routed-pipe: PICTURE_RESOLUTION = 0.08
picture-routed-pipe: PICTURE_HIDE       = Nets/Signal
picture-routed-pipe:
	@mkdir -p $(CHECK_BUILD)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/picture/routed.tcl > $(CHECK_BUILD)/picture-routed-pipe.log 2>&1

# ------------------------------------------------------------------------------
# Hold buffers of the routed top
# ------------------------------------------------------------------------------

HOLD_GROUPS_DB   ?= $(CURDIR)/build/flow/kurtatsch/final/kurtatsch.odb
HOLD_GROUPS_SPEF ?= $(CURDIR)/build/signoff/kurtatsch/parasitics/FF.spef
HOLD_GROUPS_OUT  ?= $(CURDIR)/$(CHECK_BUILD)/hold-groups

.PHONY: hold-groups

# The database is read as it stands, so no flow stage runs. The top's
# partition views and test modes come with its level.
hold-groups:
ifeq ($(LEVEL),kurtatsch)
	@mkdir -p $(HOLD_GROUPS_OUT)
	HOLD_GROUPS_DB=$(HOLD_GROUPS_DB) HOLD_GROUPS_SPEF=$(HOLD_GROUPS_SPEF) HOLD_GROUPS_OUT=$(HOLD_GROUPS_OUT) \
	  $(call run_pnr,scripts/check/hold_groups.tcl,$(HOLD_GROUPS_OUT)/hold-groups.log) \
	  || { tail -1 $(HOLD_GROUPS_OUT)/hold-groups.log; exit 1; }
	@cat $(HOLD_GROUPS_OUT)/hold_groups.txt
else
	$(MAKE) --no-print-directory LEVEL=kurtatsch hold-groups
endif
