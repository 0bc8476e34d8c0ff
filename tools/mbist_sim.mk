# ------------------------------------------------------------------------------
# mbist_sim.mk  Memory BIST simulation of the top netlist
# ------------------------------------------------------------------------------

# The including Makefile keeps its own default goal
mbist_default_goal := $(.DEFAULT_GOAL)

MBIST_DIR          := build/mbist
MBIST_FLOW_DIR     ?= build/flow
MBIST_SEED         ?= 1
MBIST_PLUSARGS     ?=
MBIST_THREADS      := 4
MBIST_TB           := tb/mbist/kt_mbist_netlist_tb.sv
MBIST_TB_TOP       := kt_mbist_netlist_tb
MBIST_PACKAGE      := rtl/common/kurtatsch_pkg.sv
MBIST_MODELS       := tb/models
MBIST_STUCK_MODELS := tb/models/stuck

# Routed netlists where they exist, else the placed ones
mbist_netlist       = $(firstword $(wildcard $(MBIST_FLOW_DIR)/$(1)/final/$(1).v) $(MBIST_FLOW_DIR)/$(1)/place/$(1).v)
MBIST_TOP_NETLIST  ?= $(call mbist_netlist,kurtatsch)
MBIST_PIPE_NETLIST ?= $(call mbist_netlist,kurtatsch_pipe)

# Fail bit index of the stuck macro: 0 and 1 window rings, 2 packet and
# 3 byte counters
MBIST_STUCK_PIPE   ?= 5
MBIST_STUCK_MACRO  ?= 2

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so their models are run-time copies with the cell names changed.
MBIST_KIT_MODELS   := $(PLATFORM_DIR)/verilog/stdcell
MBIST_KIT_FILES    := $(wildcard $(MBIST_KIT_MODELS)/asap7sc7p5t_*.v) $(MBIST_KIT_MODELS)/empty.v
MBIST_VT_TAGS      := $(foreach vt,$(VT_FLAVOURS),$(VT_TAG_$(vt)))
MBIST_CELLS        := $(MBIST_DIR)/cells

$(MBIST_CELLS)/done: $(MBIST_KIT_FILES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for tag in $(MBIST_VT_TAGS); do \
	  for file in $(MBIST_KIT_FILES); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" $$file > $(@D)/$$(basename $$file .v)_$$tag.v; \
	  done; \
	done
	@touch $@

mbist_cell_files    = $(foreach tag,$(MBIST_VT_TAGS),$(foreach file,$(MBIST_KIT_FILES), \
                        -v $(abspath $(MBIST_CELLS))/$(basename $(notdir $(file)))_$(tag).v))

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

MBIST_SIM_FLAGS     = --top $(MBIST_TB_TOP) --seed $(MBIST_SEED) --threads $(MBIST_THREADS) \
                      --timescale 1ns/1ps -nospecify

# $(1) run name, $(2) netlist files, $(3) plusargs. Writes the file list and
# the log, and leaves the simulator's exit status in the file status.
define mbist_sim
	@rm -rf $(MBIST_DIR)/$(1)
	@mkdir -p $(MBIST_DIR)/$(1)
	@printf '%s\n' $(abspath $(MBIST_PACKAGE)) $(2) $(abspath $(wildcard $(MBIST_MODELS)/*.sv)) \
	  $(call mbist_cell_files) $(abspath $(MBIST_TB)) > $(MBIST_DIR)/$(1)/files.f
	@echo "mbist: $(1) on" $(2) | sed 's|$(CURDIR)/||g'
	@start=$$(date +%s); \
	$(SIM) sim -f $(MBIST_DIR)/$(1)/files.f $(MBIST_SIM_FLAGS) $(3) $(MBIST_PLUSARGS) > $(MBIST_DIR)/$(1)/sim.log 2>&1; \
	echo $$? > $(MBIST_DIR)/$(1)/status; \
	echo "mbist: $(1) ran $$(( $$(date +%s) - start )) s, exit $$(cat $(MBIST_DIR)/$(1)/status)"
	@grep -h '^MBIST' $(MBIST_DIR)/$(1)/sim.log | sed 's/^/  /'
endef

# The run passes on exit 0 with the bench's pass line
define mbist_expect_pass
	@[ "$$(cat $(MBIST_DIR)/$(1)/status)" = 0 ] && grep -q '^MBIST PASS' $(MBIST_DIR)/$(1)/sim.log || \
	  { echo "mbist: $(1) FAIL, see $(MBIST_DIR)/$(1)/sim.log"; exit 1; }
	@echo "mbist: $(1) PASS"
endef

MBIST_STUCK_DIR     = $(MBIST_DIR)/stuck_netlist
MBIST_STUCK_FILES   = $(abspath $(MBIST_STUCK_DIR)/$(notdir $(MBIST_TOP_NETLIST))) $(abspath $(MBIST_PIPE_NETLIST)) \
                      $(abspath $(MBIST_STUCK_DIR)/kurtatsch_pipe_stuck.v) \
                      $(abspath $(wildcard $(MBIST_STUCK_DIR)/*_stuck.sv))
MBIST_STUCK_ARGS    = +stuck_pipe=$(MBIST_STUCK_PIPE) +stuck_macro=$(MBIST_STUCK_MACRO)

.PHONY: mbist-sim mbist-sim-stuck mbist-sim-bad mbist-stuck-netlist

mbist-stuck-netlist:
	@rm -rf $(MBIST_STUCK_DIR)
	python3 tb/mbist/stuck_netlist.py --top $(MBIST_TOP_NETLIST) --pipe $(MBIST_PIPE_NETLIST) \
	  --models $(MBIST_STUCK_MODELS) --stuck-pipe $(MBIST_STUCK_PIPE) --stuck-macro $(MBIST_STUCK_MACRO) \
	  --out $(MBIST_STUCK_DIR)

# Good models, every fail bit clear
mbist-sim: $(MBIST_CELLS)/done
	$(call mbist_sim,good,$(abspath $(MBIST_TOP_NETLIST) $(MBIST_PIPE_NETLIST)),)
	$(call mbist_expect_pass,good)

# One stuck macro, only its fail bit set
mbist-sim-stuck: $(MBIST_CELLS)/done mbist-stuck-netlist
	$(call mbist_sim,stuck,$(MBIST_STUCK_FILES),$(MBIST_STUCK_ARGS))
	$(call mbist_expect_pass,stuck)

# The stuck macro against an expected pass must fail on its fail bit
mbist-sim-bad: $(MBIST_CELLS)/done mbist-stuck-netlist
	$(call mbist_sim,bad,$(MBIST_STUCK_FILES),)
	@[ "$$(cat $(MBIST_DIR)/bad/status)" != 0 ] && grep -q '^MBIST ERROR .*fail bits' $(MBIST_DIR)/bad/sim.log || \
	  { echo "mbist: bad FAIL, the stuck macro was not reported, see $(MBIST_DIR)/bad/sim.log"; exit 1; }
	@echo "mbist: bad PASS, the stuck macro failed the run as it must"

# A Makefile that exports all variables would expand the file lists for
# every recipe, so none of these reach the environment
unexport $(filter MBIST_% mbist_%,$(.VARIABLES))

.DEFAULT_GOAL := $(mbist_default_goal)
