# ------------------------------------------------------------------------------
# scan.mk  Scan chain files and chain checks
# ------------------------------------------------------------------------------

SCAN_DIR             := build/scan
SCAN_STAGE           ?= place
scan_stage_def        = build/flow/$(1)/$(SCAN_STAGE)/$(1).def
SCAN_DEF             ?= $(call scan_stage_def,$(LEVEL))
SCAN_PIPE_DEF        ?= $(call scan_stage_def,kurtatsch_pipe)
SCAN_CHAIN_FILE      ?= $(SCAN_DIR)/$(SCAN_STAGE)/$(LEVEL)/scan_chains.txt
SCAN_PIPE_CHAINS     ?= $(SCAN_DIR)/$(SCAN_STAGE)/kurtatsch_pipe/scan_chains.txt
SCAN_EDIT            ?=

scan_package_value    = $(shell sed -n 's/.*localparam int $(1) *= *\([0-9]*\);.*/\1/p' rtl/common/kurtatsch_pkg.sv)

# ------------------------------------------------------------------------------
# Chain rules
# ------------------------------------------------------------------------------

CHAIN_LEVEL          := $(LEVEL)
CHAIN_IN             := scan_in
CHAIN_OUT            := scan_out
CHAIN_MAX_LENGTH     := 1000
CHAIN_SPREAD         := 0.02
CHAIN_EDGE_PORTS     := scan_in* scan_out* scan_en test_mode
CHAIN_PIPE_MASTER    := kurtatsch_pipe
CHAIN_PIPE_IN        := scan_in
CHAIN_PIPE_OUT       := scan_out
CHAIN_PIPE_COUNT     := $(call scan_package_value,PIPE_SCAN_CHAINS)

# Cells by name. Repair may resize any of them.
CHAIN_FLOP_CELLS     := SDF* DFF*
CHAIN_LATCH_CELLS    := DLL* DHL*
CHAIN_BUFFER_CELLS   := BUF* HB*
CHAIN_INVERTER_CELLS := INV* CKINV*
CHAIN_CLOCK_PASS     := BUF* HB* INV* CKINV* ICG*

# A top chain runs through a partition chain and a segment of top flops. All
# chains shift together and the longest sets the shift cycles of a pattern,
# so the top's chains are held to the partition's 2% as well. Scan ports sit
# on the west edge of the top and the north edge of the partition.
ifeq ($(LEVEL),kurtatsch)
CHAIN_COUNT          := $(call scan_package_value,SCAN_CHAINS)
CHAIN_PORT_EDGE      := west
else
CHAIN_COUNT          := $(CHAIN_PIPE_COUNT)
CHAIN_PORT_EDGE      := north
endif

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: scan-chains scan-chains-pipe scan-chains-cases scan-sim-cases

# The top's chains read the partition's chain file, made first from the
# partition's layout of the same stage.
ifeq ($(LEVEL)-$(origin SCAN_PIPE_CHAINS),kurtatsch-file)
scan-chains: scan-chains-pipe
endif

# Settings given to the top's make reach the partition's only as named here
scan-chains-pipe:
	$(MAKE) LEVEL=kurtatsch_pipe SCAN_DEF=$(SCAN_PIPE_DEF) SCAN_EDIT= \
	  SCAN_CHAIN_FILE=$(SCAN_DIR)/$(SCAN_STAGE)/kurtatsch_pipe/scan_chains.txt scan-chains

scan-chains:
	@mkdir -p $(dir $(SCAN_CHAIN_FILE))
	$(OPENROAD) scripts/scan/chains.tcl 2>&1 | tee $(basename $(SCAN_CHAIN_FILE)).log; exit $${PIPESTATUS[0]}

# ------------------------------------------------------------------------------
# Shift simulation inputs
# ------------------------------------------------------------------------------

SCAN_NETLIST         ?= build/flow/$(LEVEL)/$(SCAN_STAGE)/$(LEVEL).v
SCAN_PIPE_NETLIST    ?= build/flow/kurtatsch_pipe/$(SCAN_STAGE)/kurtatsch_pipe.v
SCAN_SIM_DIR          = $(SCAN_DIR)/$(SCAN_STAGE)/$(LEVEL)/sim$(SCAN_SIM_SUFFIX)
SCAN_SIM_SUFFIX      ?=

ifeq ($(LEVEL),kurtatsch)
SCAN_BENCH           := kt_scan_top_tb
SCAN_NETLISTS         = $(SCAN_NETLIST) $(SCAN_PIPE_NETLIST)
else
SCAN_BENCH           := kt_scan_pipe_tb
SCAN_NETLISTS         = $(SCAN_NETLIST)
endif
SCAN_BENCH_FILES     := tb/scan/kt_scan_shifter.sv tb/scan/$(SCAN_BENCH).sv
SCAN_MACRO_MODELS    := $(wildcard tb/models/*.sv)

# The kit models only its RVT cells, so the other flavours are copies with
# the names changed. Flops and latches get 20 ps from clock to output in the
# copies. The clock trees have no delay in this simulation, and the delay
# keeps a flop deep in the tree from taking its neighbour's new value in a
# simulator that orders the events of one edge differently.
SCAN_CELLS           := $(SCAN_DIR)/cells
SCAN_KIT_MODELS      := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) \
                        $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_CLOCK_TO_OUTPUT := 0.02

$(SCAN_CELLS)/done: $(SCAN_KIT_MODELS) scripts/scan/scan.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for tag in $(foreach vt,$(VT_FLAVOURS),$(VT_TAG_$(vt))); do \
	  for file in $(SCAN_KIT_MODELS); do \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" \
	           -e "s/^(\s*)buf \((QN?),/\1buf #$(SCAN_CLOCK_TO_OUTPUT) (\2,/" \
	      $$file > $(@D)/$$(basename $$file .v)_$$tag.v; \
	  done; \
	done
	@touch $@

# File list of the run, cell models as libraries
$(SCAN_SIM_DIR)/files.f: FORCE $(SCAN_CELLS)/done
	@mkdir -p $(@D)
	@for file in $(SCAN_NETLISTS) $(SCAN_CHAIN_FILE); do \
	  [ -r $$file ] || { echo "scan: cannot read $$file"; exit 1; }; \
	done
	@{ printf '%s\n' $(abspath rtl/common/kurtatsch_pkg.sv $(SCAN_NETLISTS) $(SCAN_MACRO_MODELS)); \
	   for file in $(abspath $(SCAN_CELLS))/*.v; do echo "-v $$file"; done; \
	   printf '%s\n' $(abspath $(SCAN_BENCH_FILES)); } > $@

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# Each case gives a name, a level and the check that must fail on it. An edit
# script of the case's name changes the database once it is read.
SCAN_CASE_DIR        := $(SCAN_DIR)/$(SCAN_STAGE)/cases
SCAN_CASES           := too_long:kurtatsch_pipe:length \
                        uneven:kurtatsch_pipe:balance \
                        no_lockup:kurtatsch_pipe:lockups \
                        no_hop:kurtatsch_pipe:hops \
                        loose_flop:kurtatsch_pipe:coverage \
                        fork:kurtatsch_pipe:trace \
                        missing_def:kurtatsch_pipe:inputs \
                        broken_def:kurtatsch_pipe:inputs \
                        top_uneven:kurtatsch:balance \
                        top_hop:kurtatsch:hops \
                        top_port:kurtatsch:ports \
                        missing_pipe_chains:kurtatsch:inputs

scan_case_missing_def         := SCAN_DEF=$(SCAN_CASE_DIR)/missing.def
scan_case_broken_def          := SCAN_DEF=tests/cases/scan/broken.def
scan_case_missing_pipe_chains := SCAN_PIPE_CHAINS=$(SCAN_CASE_DIR)/missing_chains.txt

# $(1) name, $(2) level, $(3) check
define scan_case
	@edit=tests/cases/scan/$(1).tcl; \
	[ -f $$edit ] || edit=; \
	log=$(SCAN_CASE_DIR)/$(1).log; \
	$(MAKE) --no-print-directory LEVEL=$(2) SCAN_DEF=$(call scan_stage_def,$(2)) SCAN_EDIT=$$edit \
	  SCAN_CHAIN_FILE=$(SCAN_CASE_DIR)/$(1).txt SCAN_PIPE_CHAINS=$(SCAN_DIR)/$(SCAN_STAGE)/kurtatsch_pipe/scan_chains.txt \
	  $(scan_case_$(1)) scan-chains > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  $(3) ' $$log; then \
	  echo "scan case $(1): $(3) fails as expected"; \
	else \
	  echo "scan case $(1): $(3) did not fail (exit $$status), see $$log"; \
	  touch $(SCAN_CASE_DIR)/unexpected; \
	fi

endef

scan-chains-cases: scan-chains-pipe
	@rm -rf $(SCAN_CASE_DIR)
	@mkdir -p $(SCAN_CASE_DIR)
	$(foreach case,$(SCAN_CASES),$(call scan_case,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case)))))
	@if [ -e $(SCAN_CASE_DIR)/unexpected ]; then \
	  echo "scan cases: FAIL"; \
	  exit 1; \
	fi; \
	echo "scan cases: every check failed on its bad input"

# The shift must fail on a netlist copy in which one flop of a chain takes the
# scan input of the flop before it.
SCAN_SIM_CASE_DIR     = $(SCAN_DIR)/$(SCAN_STAGE)/$(LEVEL)/sim-moved_si
SCAN_MOVED_CHAIN     := 3
SCAN_MOVED_POSITION  := 100

scan-sim-cases:
	@mkdir -p $(SCAN_SIM_CASE_DIR)
	tclsh tests/cases/scan/move_si.tcl $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(SCAN_MOVED_CHAIN) \
	  $(SCAN_MOVED_POSITION) $(SCAN_SIM_CASE_DIR)/$(LEVEL).v
	@$(MAKE) --no-print-directory SCAN_NETLIST=$(SCAN_SIM_CASE_DIR)/$(LEVEL).v SCAN_SIM_SUFFIX=-moved_si \
	   scan-sim > $(SCAN_SIM_CASE_DIR)/make.log 2>&1; \
	 status=$$?; \
	 grep -h 'MISMATCH' $(SCAN_SIM_CASE_DIR)/shift.log | head -4; \
	 if [ $$status -ne 0 ] && grep -q '^SCAN chain $(SCAN_MOVED_CHAIN): MISMATCH' $(SCAN_SIM_CASE_DIR)/shift.log; then \
	   echo "scan case moved_si: shift fails on chain $(SCAN_MOVED_CHAIN) as expected"; \
	 else \
	   echo "scan case moved_si: shift did not fail on chain $(SCAN_MOVED_CHAIN) (exit $$status)"; \
	   exit 1; \
	 fi
