# ------------------------------------------------------------------------------
# scan_sim.mk  Scan shift simulation of the netlists
# ------------------------------------------------------------------------------

SCAN_SIM             := poppy sim
SCAN_SIM_THREADS     := 4
SCAN_SIM_SEED        := 1

# Four-state, from an unknown start, with the cells' timing checks off
SCAN_SIM_FLAGS       := -nospecify --threads $(SCAN_SIM_THREADS) --seed $(SCAN_SIM_SEED)

.PHONY: scan-sim

scan-sim: $(SCAN_SIM_DIR)/files.f
	@echo "scan: $(LEVEL) shift of $(SCAN_NETLISTS) against $(SCAN_CHAIN_FILE)"
	@$(SCAN_SIM) -f $< --top $(SCAN_BENCH) $(SCAN_SIM_FLAGS) +chains=$(abspath $(SCAN_CHAIN_FILE)) \
	   > $(SCAN_SIM_DIR)/shift.log 2>&1; \
	 status=$$?; \
	 grep -h '^SCAN' $(SCAN_SIM_DIR)/shift.log | grep -v ': [0-9]* flops' | tail -12; \
	 if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_SIM_DIR)/shift.log; then \
	   echo "scan: $(LEVEL) shift PASS, log $(SCAN_SIM_DIR)/shift.log"; \
	 else \
	   echo "scan: $(LEVEL) shift FAIL, exit $$status, log $(SCAN_SIM_DIR)/shift.log"; \
	   exit 1; \
	 fi
