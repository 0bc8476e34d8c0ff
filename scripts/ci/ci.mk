# ------------------------------------------------------------------------------
# ci.mk  Continuous integration steps
# ------------------------------------------------------------------------------

# Both benches pass, so mutants run with them
CI_FUNCTION  := lock,design,bench,mutants
CI_DIR       := build/ci
PIPE_PLACED  := build/flow/kurtatsch_pipe/place
TOP_PLACED   := build/flow/kurtatsch/place

# A level's sources and constraints are exported to sub-makes, so each level
# is made in an environment without the other level's.
CI_MAKE      := env -u RTL_SOURCES -u SDC_FUNC $(MAKE)

CI_STEPS     := ci-lock ci-function-pipe ci-function-top \
                ci-flow-pipe ci-floorplan-pipe ci-slack-pipe \
                ci-flow-top ci-slack-top \
                ci-early-pipe ci-early-top \
                equiv-pipe equiv-top xcheck-pipe xcheck-top

.PHONY: ci $(CI_STEPS) views

ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci/checks.sh

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

ci-lock:
	signoff lock

ci-function-pipe:
	signoff run signoff/kurtatsch_pipe.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function-pipe

ci-function-top:
	signoff run signoff/kurtatsch.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function-top

ci-early-pipe: views
	signoff run signoff/kurtatsch_pipe.toml --early $(PIPE_PLACED)/kurtatsch_pipe.def --out $(CI_DIR)/early-pipe

ci-early-top: views
	signoff run signoff/kurtatsch.toml --early $(TOP_PLACED)/kurtatsch.def --out $(CI_DIR)/early-top

views:
	tclsh scripts/views/macro_power_views.tcl build/views

# ------------------------------------------------------------------------------
# Flow at full size
# ------------------------------------------------------------------------------

ci-flow-pipe:
	$(CI_MAKE) LEVEL=kurtatsch_pipe place

ci-flow-top:
	$(CI_MAKE) LEVEL=kurtatsch place

ci-floorplan-pipe:
	$(CI_MAKE) LEVEL=kurtatsch_pipe check-floorplan

ci-floorplan-top:
	$(CI_MAKE) LEVEL=kurtatsch check-floorplan

ci-slack-pipe:
	tclsh scripts/ci/slack.tcl kurtatsch_pipe $(PIPE_PLACED) signoff/pending

ci-slack-top:
	tclsh scripts/ci/slack.tcl kurtatsch $(TOP_PLACED) signoff/pending
