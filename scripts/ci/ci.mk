# ------------------------------------------------------------------------------
# ci.mk  Continuous integration steps and the full sign-off
# ------------------------------------------------------------------------------

# Both benches pass, so mutants and coverage run with them
CI_FUNCTION  := lock,design,bench,coverage,mutants
CI_DIR       := build/ci
PIPE_FLOW    := build/flow/kurtatsch_pipe
TOP_FLOW     := build/flow/kurtatsch

# Every variable of this make is exported, so a level's sources,
# constraints and check inputs would reach the sub-makes. Each step is made
# in an environment without them.
CI_UNSET      = $(filter RTL_SOURCES SDC_FUNC SCAN_% CHECK_% MBIST_% FLAT_% HANDOFF_%,$(.VARIABLES))
CI_MAKE       = env $(addprefix -u ,$(CI_UNSET)) $(MAKE)

# The testbench steps run beside the layout steps, which take 8 threads
CI_SIDE_STEPS := ci-function-pipe ci-function-top
CI_STEPS     := ci-lock \
                ci-flow-pipe ci-early-pipe ci-slack-pipe ci-check-pipe ci-scan-pipe \
                ci-flow-top ci-early-top ci-slack-top ci-check-top ci-scan-top ci-mbist \
                equiv-pipe equiv-top xcheck-pipe xcheck-top bench-power-up

.PHONY: ci signoff signoff-pipe signoff-top $(CI_STEPS) $(CI_SIDE_STEPS) views

ci:
	CI_STEPS="$(CI_STEPS)" CI_SIDE_STEPS="$(CI_SIDE_STEPS)" scripts/ci/checks.sh

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

ci-lock:
	signoff lock

ci-function-pipe:
	signoff run signoff/kurtatsch_pipe.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function-pipe

ci-function-top:
	signoff run signoff/kurtatsch.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function-top

views:
	tclsh scripts/views/macro_power_views.tcl build/views

# ------------------------------------------------------------------------------
# Flow at full size, through detailed routing and GDS
# ------------------------------------------------------------------------------

ci-flow-pipe:
	$(CI_MAKE) LEVEL=kurtatsch_pipe gds

ci-flow-top:
	$(CI_MAKE) LEVEL=kurtatsch gds

# Constraints and taps of each level on its placed layout. Sign-off reads
# the register files' power views from build/views, which the flow does not
# write.
ci-early-pipe: views
	signoff run signoff/kurtatsch_pipe.toml --early $(PIPE_FLOW)/place/kurtatsch_pipe.def

ci-early-top: views
	signoff run signoff/kurtatsch.toml --early $(TOP_FLOW)/place/kurtatsch.def

# Setup, hold and router faults of the last routed stage against the
# pending list
ci-slack-pipe:
	tclsh scripts/ci/slack.tcl kurtatsch_pipe $(PIPE_FLOW)/eco signoff/pending

ci-slack-top:
	tclsh scripts/ci/slack.tcl kurtatsch $(TOP_FLOW)/eco signoff/pending

ci-check-pipe:
	$(CI_MAKE) check-layout-pipe CHECK_STAGE=final

ci-check-top:
	$(CI_MAKE) check-layout-top CHECK_STAGE=final

ci-scan-pipe:
	$(CI_MAKE) LEVEL=kurtatsch_pipe SCAN_STAGE=final scan-chains scan-sim

ci-scan-top:
	$(CI_MAKE) LEVEL=kurtatsch SCAN_STAGE=final scan-chains scan-sim

ci-mbist:
	$(CI_MAKE) mbist-sim mbist-sim-stuck

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# Both levels from a clean checkout to GDS, the sign-off command on each,
# then the own checks on the routed layouts (with the four-state reset
# check on the last netlists), the flat timing of the strip and the
# hand-off views of both levels. The strip's sessions take one thread and
# 6.7 GB each, so four run at a time.
signoff: signoff-pipe signoff-top
	$(CI_MAKE) ci-check-pipe ci-check-top ci-scan-pipe ci-scan-top ci-mbist xcheck-pipe xcheck-top bench-power-up
	$(CI_MAKE) -j 4 flat-timing
	$(CI_MAKE) LEVEL=kurtatsch_pipe handoff
	$(CI_MAKE) LEVEL=kurtatsch handoff

# Each run records its figures in runs/signoff.csv, which is committed with
# the run's record
signoff-pipe: views
	$(CI_MAKE) LEVEL=kurtatsch_pipe gds
	signoff run signoff/kurtatsch_pipe.toml --record

signoff-top: views signoff-pipe
	$(CI_MAKE) LEVEL=kurtatsch gds
	signoff run signoff/kurtatsch.toml --record
