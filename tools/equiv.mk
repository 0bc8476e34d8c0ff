# ------------------------------------------------------------------------------
# equiv.mk  Equivalence of each level's last netlist with its RTL
# ------------------------------------------------------------------------------

# The including Makefile keeps its own default goal
equiv_default_goal := $(.DEFAULT_GOAL)

EQUIV_DIR          := build/equiv
EQUIV_FLOW_DIR     ?= $(or $(BUILD),build/flow)
EQUIV_STAGES       ?= $(or $(STAGES),synth floorplan place)
EQUIV_THREADS      := 4
EQUIV_WALL_S       := 900
EQUIV_RSS_GB       := 16

# A netlist given on the command line replaces the newest one of the flow
EQUIV_NETLIST      ?=

EQUIV_LIBS          = $(realpath $(SLOW_CELL_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib))
EQUIV_PACKAGE      := rtl/common/kurtatsch_pkg.sv
equiv_sources       = $(EQUIV_PACKAGE) $(filter-out $(EQUIV_PACKAGE), \
                        $(filter %.sv,$(shell git ls-tree -r --name-only HEAD -- $(1))))

# Scan ports are tied off in the RTL and stitched in the layout. Both are
# compared with scan_en held low, the scan outputs removed and the scan inputs
# of the partitions tied to 0. Between the flop swap and the stitching the
# scan flops have open SI pins, which the netlist copy ties to 0 as well.
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_SCAN_OPEN    := SDF*/SI
EQUIV_CONSTANTS    := scan_en: 0

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

EQUIV_kurtatsch_pipe_SOURCES  = $(call equiv_sources,rtl/common rtl/pipe)
EQUIV_kurtatsch_pipe_CLOCKS  := core_clk ring_clk
EQUIV_kurtatsch_pipe_BOXES   :=
EQUIV_kurtatsch_pipe_TIED    :=

EQUIV_kurtatsch_SOURCES       = $(call equiv_sources,rtl/common rtl/top) rtl/pipe/kurtatsch_pipe.sv
EQUIV_kurtatsch_CLOCKS       := core_clk ring_clk tap_tck
EQUIV_kurtatsch_BOXES        := kurtatsch_pipe
EQUIV_kurtatsch_TIED         := scan_in

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

equiv_empty        :=
equiv_comma        := ,
equiv_space        := $(equiv_empty) $(equiv_empty)
equiv_list          = [$(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(strip $(1))))]

# The newest netlist is that of the last stage whose run is not older than
# the run of the stage before it.
define equiv_pick
	@netlist='$(EQUIV_NETLIST)'; \
	if [ -z "$$netlist" ]; then \
	  previous=; \
	  for stage in $(EQUIV_STAGES); do \
	    marker=$(EQUIV_FLOW_DIR)/$(1)/$$stage/done; \
	    [ -f $$marker ] || break; \
	    [ -z "$$previous" ] || [ ! $$previous -nt $$marker ] || break; \
	    [ ! -f $(EQUIV_FLOW_DIR)/$(1)/$$stage/$(1).v ] || netlist=$(EQUIV_FLOW_DIR)/$(1)/$$stage/$(1).v; \
	    previous=$$marker; \
	  done; \
	fi; \
	if [ ! -f "$$netlist" ]; then \
	  echo "equiv: $(1) FAIL, no netlist"; \
	  exit 1; \
	fi; \
	echo "$$netlist" > $(EQUIV_DIR)/$(1)/netlist.txt; \
	echo "equiv: $(1) netlist $$netlist"
endef

# eqcheck refuses links and inputs in its working folder, so it runs in the
# real folder with every input one folder below. The synthesis stages guide
# the search, but it leaves out any stage that instantiates a box it cannot
# find, so every stage copy gets the box declarations appended.
define equiv_run
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	$(call equiv_pick,$(1))

	@tclsh tools/equiv_netlist.tcl $$(cat $(EQUIV_DIR)/$(1)/netlist.txt) $(EQUIV_DIR)/$(1)/in/$(1).v \
	  "$(EQUIV_SCAN_OUTPUTS)" "$(EQUIV_$(1)_TIED)" "$(EQUIV_SCAN_OPEN)" > $(EQUIV_DIR)/$(1)/netlist.log 2>&1 || \
	  { echo "equiv: $(1) FAIL, no netlist copy, see $(EQUIV_DIR)/$(1)/netlist.log"; exit 1; }

	@$(SYNTH) ref --top $(1) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(EQUIV_$(1)_BOXES)) \
	  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	  --findings $(EQUIV_DIR)/$(1)/in/reference.findings \
	  -o $(EQUIV_DIR)/$(1)/in/reference.v \
	  $(EQUIV_$(1)_SOURCES) > $(EQUIV_DIR)/$(1)/reference.log 2>&1 || \
	  { echo "equiv: $(1) FAIL, no reference, see $(EQUIV_DIR)/$(1)/reference.log"; exit 1; }

	@if [ -d $(EQUIV_FLOW_DIR)/$(1)/synth/stages ]; then \
	  cp -r $(EQUIV_FLOW_DIR)/$(1)/synth/stages $(EQUIV_DIR)/$(1)/in/stages; \
	  for stage in $(EQUIV_DIR)/$(1)/in/stages/*.v; do \
	    cat $(EQUIV_DIR)/$(1)/in/reference.v.boxes >> $$stage; \
	  done; \
	fi

	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/$(1).v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call equiv_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(call equiv_list,$(EQUIV_$(1)_CLOCKS))" \
	  "control_rule: off" \
	  "constants: {$(EQUIV_CONSTANTS)}" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "budget_rss_gb: $(EQUIV_RSS_GB)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQUIV_DIR)/$(1)/job.yaml
	@[ ! -d $(EQUIV_DIR)/$(1)/in/stages ] || echo "hints: ['in/stages']" >> $(EQUIV_DIR)/$(1)/job.yaml

	@cd -P $(EQUIV_DIR)/$(1) && \
	  $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; \
	  grep -h 'Verdict' run.log | sed 's/^.*\] //'; \
	  if [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT' run.log; then \
	    echo "equiv: $(1) PASS"; \
	  else \
	    echo "equiv: $(1) FAIL, exit $$status, see $(EQUIV_DIR)/$(1)/run.log"; \
	    exit 1; \
	  fi
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: equiv equiv-pipe equiv-top

equiv: equiv-pipe equiv-top

equiv-pipe:
	$(call equiv_run,kurtatsch_pipe)

equiv-top:
	$(call equiv_run,kurtatsch)

# A Makefile that exports all variables would expand the file lists for
# every recipe, so none of these reach the environment
unexport $(filter EQUIV_% equiv_%,$(.VARIABLES))

.DEFAULT_GOAL := $(equiv_default_goal)
