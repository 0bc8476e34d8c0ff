# ------------------------------------------------------------------------------
# scan.mk  Scan chain files and chain checks
# ------------------------------------------------------------------------------

SCAN_DIR             := build/h_scan
SCAN_STAGE           ?= place
SCAN_DEF             ?= build/flow/$(LEVEL)/$(SCAN_STAGE)/$(LEVEL).def
SCAN_CHAIN_FILE      ?= $(SCAN_DIR)/$(LEVEL)/scan_chains.txt
SCAN_PIPE_CHAINS     ?= $(SCAN_DIR)/kurtatsch_pipe/scan_chains.txt
SCAN_EDIT            ?=

scan_package_value    = $(shell sed -n 's/.*localparam int $(1) *= *\([0-9]*\);.*/\1/p' rtl/common/kurtatsch_pkg.sv)

# ------------------------------------------------------------------------------
# Chain rules
# ------------------------------------------------------------------------------

CHAIN_LEVEL          := $(LEVEL)
CHAIN_IN             := scan_in
CHAIN_OUT            := scan_out
CHAIN_MAX_LENGTH     := 1000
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

# Top chains run through a partition chain and a segment of top flops. They
# shift together, so the longest sets the shift cycles of every pattern, and
# they are held to the partition's 2% as well.
ifeq ($(LEVEL),kurtatsch)
CHAIN_COUNT          := $(call scan_package_value,SCAN_CHAINS)
CHAIN_SPREAD         := 0.02
CHAIN_PORT_EDGE      := west
CHAIN_EDGE_PORTS     := scan_in* scan_out* scan_en test_mode
else
CHAIN_COUNT          := $(CHAIN_PIPE_COUNT)
CHAIN_SPREAD         := 0.02
CHAIN_PORT_EDGE      := north
CHAIN_EDGE_PORTS     := scan_in* scan_out* scan_en test_mode
endif

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: scan-chains scan-chains-pipe scan-chains-cases

# The top's chains read the partition's chain file, made first from the
# partition's layout of the same stage.
ifeq ($(LEVEL)-$(origin SCAN_PIPE_CHAINS),kurtatsch-file)
scan-chains: scan-chains-pipe
endif

scan-chains-pipe:
	$(MAKE) LEVEL=kurtatsch_pipe SCAN_STAGE=$(SCAN_STAGE) scan-chains

scan-chains:
	@mkdir -p $(dir $(SCAN_CHAIN_FILE))
	$(OPENROAD) scripts/scan/chains.tcl 2>&1 | tee $(basename $(SCAN_CHAIN_FILE)).log; exit $${PIPESTATUS[0]}
