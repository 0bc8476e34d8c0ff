# ------------------------------------------------------------------------------
# xcheck.mk  Four-state reset check of RTL and netlists
# ------------------------------------------------------------------------------

# The including Makefile keeps its own default goal
xcheck_default_goal := $(.DEFAULT_GOAL)

XCHECK_DIR         := build/xcheck
XCHECK_FLOW_DIR    ?= $(or $(BUILD),build/flow)
XCHECK_STAGES      ?= $(or $(STAGES),synth floorplan place)
XCHECK_SEED        := 1
XCHECK_THREADS     := 4

# Files given here replace the RTL files of the same name
XCHECK_REPLACE     ?=

XCHECK_PACKAGE     := rtl/common/kurtatsch_pkg.sv
xcheck_units        = $(foreach file,$(filter-out $(XCHECK_PACKAGE), \
                        $(filter %.sv,$(shell git ls-tree -r --name-only HEAD -- $(1)))), \
                        $(abspath $(or $(filter %/$(notdir $(file)),$(XCHECK_REPLACE)),$(file))))
xcheck_sources      = $(abspath $(XCHECK_PACKAGE)) $(call xcheck_units,$(1))

XCHECK_MACRO_MODELS = $(abspath $(wildcard tb/models/*.sv))

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so their models are run-time copies with the cell names changed.
XCHECK_KIT_MODELS  := $(PLATFORM_DIR)/verilog/stdcell
XCHECK_KIT_FILES   := $(wildcard $(XCHECK_KIT_MODELS)/asap7sc7p5t_*.v) $(XCHECK_KIT_MODELS)/empty.v
XCHECK_VT_TAGS     := $(foreach vt,$(VT_FLAVOURS),$(VT_TAG_$(vt)))
XCHECK_CELLS       := $(XCHECK_DIR)/cells

$(XCHECK_CELLS)/done: $(XCHECK_KIT_FILES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for tag in $(XCHECK_VT_TAGS); do \
	  for file in $(XCHECK_KIT_FILES); do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" $$file > $(@D)/$$(basename $$file .v)_$$tag.v; \
	  done; \
	done
	@touch $@

xcheck_cell_files   = $(foreach tag,$(XCHECK_VT_TAGS),$(foreach file,$(XCHECK_KIT_FILES), \
                        -v $(abspath $(XCHECK_CELLS))/$(basename $(notdir $(file)))_$(tag).v))

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# A run is a name and the plusargs of the testbench, separated by commas
XCHECK_kurtatsch_pipe_RTL      = $(call xcheck_sources,rtl/common rtl/pipe)
XCHECK_kurtatsch_pipe_TB      := tb/xcheck/kt_xcheck_pipe_tb.sv
XCHECK_kurtatsch_pipe_RUNS    := resets:

XCHECK_kurtatsch_RTL           = $(call xcheck_sources,rtl/common rtl/pipe rtl/top)
XCHECK_kurtatsch_TB           := tb/xcheck/kt_xcheck_top_tb.sv
XCHECK_kurtatsch_RUNS         := tck_running:+tck=running tck_stopped:+tck=stopped \
                                 tck_stopped_trst:+tck=stopped,+trst=pulse

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The newest netlist is that of the last stage whose run is not older than
# the run of the stage before it.
xcheck_newest       = newest=; \
	previous=; \
	for stage in $(XCHECK_STAGES); do \
	  marker=$(XCHECK_FLOW_DIR)/$(1)/$$stage/done; \
	  [ -f $$marker ] || break; \
	  [ -z "$$previous" ] || [ ! $$previous -nt $$marker ] || break; \
	  [ ! -f $(XCHECK_FLOW_DIR)/$(1)/$$stage/$(1).v ] || newest=$(CURDIR)/$(XCHECK_FLOW_DIR)/$(1)/$$stage/$(1).v; \
	  previous=$$marker; \
	done

# $(1) level, $(2) view, $(3) simulator options. A view without a file list
# is skipped.
define xcheck_view
	@[ ! -f $(XCHECK_DIR)/$(1)/$(2)/files.f ] || \
	for run in $(XCHECK_$(1)_RUNS); do \
	  name=$${run%%:*}; \
	  plusargs=$$(printf '%s' "$${run#*:}" | tr ',' ' '); \
	  log=$(XCHECK_DIR)/$(1)/$(2)/$$name.log; \
	  $(SIM) sim -f $(XCHECK_DIR)/$(1)/$(2)/files.f --top $(basename $(notdir $(XCHECK_$(1)_TB))) \
	    --seed $(XCHECK_SEED) --threads $(XCHECK_THREADS) $(3) $$plusargs > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $$log; then \
	    echo "xcheck: $(1) $(2) $$name PASS"; \
	  else \
	    echo "xcheck: $(1) $(2) $$name FAIL, exit $$status, see $$log"; \
	    grep -h '^XCHECK' $$log | tail -4 | sed 's/^/  /'; \
	    echo "$(2) $$name" >> $(XCHECK_DIR)/$(1)/failed; \
	  fi; \
	done
endef

define xcheck_level
	@rm -rf $(XCHECK_DIR)/$(1)
	@mkdir -p $(XCHECK_DIR)/$(1)/rtl

	@printf '%s\n' $(XCHECK_$(1)_RTL) $(XCHECK_MACRO_MODELS) $(call xcheck_cell_files) \
	  $(abspath $(XCHECK_$(1)_TB)) > $(XCHECK_DIR)/$(1)/rtl/files.f
	$(call xcheck_view,$(1),rtl,)

	@$(call xcheck_newest,$(1)); \
	netlist=$$newest; \
	$(call xcheck_newest,kurtatsch_pipe); \
	pipe_netlist=$$newest; \
	if [ -z "$$netlist" ]; then \
	  echo "xcheck: $(1) has no netlist in the flow yet"; \
	  exit 0; \
	fi; \
	pipe_files=; \
	if [ $(1) != kurtatsch_pipe ]; then \
	  pipe_files="$${pipe_netlist:-$(call xcheck_units,rtl/common rtl/pipe)}"; \
	fi; \
	mkdir -p $(XCHECK_DIR)/$(1)/netlist; \
	echo "xcheck: $(1) netlist" $$netlist $$pipe_files | sed 's|$(CURDIR)/||g'; \
	printf '%s\n' $(abspath $(XCHECK_PACKAGE)) $$netlist $$pipe_files $(XCHECK_MACRO_MODELS) \
	  $(call xcheck_cell_files) $(abspath $(XCHECK_$(1)_TB)) > $(XCHECK_DIR)/$(1)/netlist/files.f
	$(call xcheck_view,$(1),netlist,-nospecify)

	@if [ -s $(XCHECK_DIR)/$(1)/failed ]; then \
	  echo "xcheck: $(1) FAIL"; \
	  exit 1; \
	fi; \
	echo "xcheck: $(1) PASS"
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: xcheck xcheck-pipe xcheck-top

xcheck: xcheck-pipe xcheck-top

xcheck-pipe: $(XCHECK_CELLS)/done
	$(call xcheck_level,kurtatsch_pipe)

xcheck-top: $(XCHECK_CELLS)/done
	$(call xcheck_level,kurtatsch)

# A Makefile that exports all variables would expand the file lists for
# every recipe, so none of these reach the environment
unexport $(filter XCHECK_% xcheck_%,$(.VARIABLES))

.DEFAULT_GOAL := $(xcheck_default_goal)

# ------------------------------------------------------------------------------
# Top bench from a set TAP power-up state
# ------------------------------------------------------------------------------

# The power-up state reaches inside the design, so this run stands beside the
# bench list of design.json, which the sign-off command also runs.
POWER_UP_DIR        ?= $(XCHECK_DIR)/power_up
POWER_UP_TESTS      := tap_stopped_trst
POWER_UP_FILES       = $(shell python3 -c "import json; d = json.load(open('design.json')); \
                         print(' '.join(d['files'] + d['bench']['files']))")

# Files given here replace the design files of the same name
POWER_UP_REPLACE    ?=
power_up_sources     = $(foreach file,$(POWER_UP_FILES), \
                         $(abspath $(or $(filter %/$(notdir $(file)),$(POWER_UP_REPLACE)),$(file))))

# The bad case arms from the TAP state alone, as the arming once did
POWER_UP_CASE       := tests/cases/power_up/kt_bist_sync.sv

.PHONY: bench-power-up bench-power-up-case

bench-power-up: $(XCHECK_CELLS)/done
	@rm -rf $(POWER_UP_DIR)
	@mkdir -p $(POWER_UP_DIR)
	@printf '%s\n' +incdir+$(abspath tb) $(power_up_sources) $(abspath $(wildcard tb/models/fakeregfile_*.sv)) \
	  $(call xcheck_cell_files) $(abspath tb/kt_tap_power_up.sv) > $(POWER_UP_DIR)/files.f
	@for test in $(POWER_UP_TESTS); do \
	  log=$(POWER_UP_DIR)/$$test.log; \
	  $(SIM) sim -f $(POWER_UP_DIR)/files.f --top kurtatsch_tb --seed $(XCHECK_SEED) --threads 1 \
	    +test=$$test > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "bench: $$test from the set power-up state PASS"; \
	  else \
	    echo "bench: $$test from the set power-up state FAIL, exit $$status, see $$log"; \
	    grep -h '^BENCH' $$log | tail -2 | sed 's/^/  /'; \
	    exit 1; \
	  fi; \
	done

# Passes when the run fails on the bad case with its bench's verdict
bench-power-up-case: $(XCHECK_CELLS)/done
	@if $(MAKE) --no-print-directory bench-power-up POWER_UP_REPLACE=$(POWER_UP_CASE) \
	     POWER_UP_DIR=$(XCHECK_DIR)/power_up_case > /dev/null 2>&1; then \
	  echo "bench: bad case $(POWER_UP_CASE) passed, expected a failure"; \
	  exit 1; \
	fi
	@for test in $(POWER_UP_TESTS); do \
	  grep -q '^BENCH FAIL' $(XCHECK_DIR)/power_up_case/$$test.log \
	    || { echo "bench: bad case $(POWER_UP_CASE) failed without a bench verdict in $$test"; exit 1; }; \
	done
	@echo "bench: bad case $(POWER_UP_CASE) fails as expected"
