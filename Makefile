# ============================================================================
# Makefile  Sapajou-SGE build, checks and sign-off
# ============================================================================

.DEFAULT_GOAL := help

include tools/tools.mk
include mk/flow.mk
include mk/bench.mk
include mk/model.mk
include mk/checks.mk

SIGNOFF       ?= signoff
LEVELS        := sge_lane sge_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Sources against the lock, the testbench on RTL, the lane through global
# placement with its stage check, equivalence, early sign-off of both levels
# and the floorplan check. Each step fails the run.
.PHONY: ci ci-signoff ci-early ci-flow
ci: ci-signoff ci-flow lane-equiv ci-early floorplan-check floorplan-check-fault

ci-signoff:
	$(SIGNOFF) run signoff/sge_top.toml --only lock,design,bench
	$(SIGNOFF) run signoff/sge_lane.toml --only lock,design

ci-flow: flow-ci

ci-early: flow-ci top-synth
	$(SIGNOFF) run signoff/sge_lane.toml --early build/lane/place.def
	$(SIGNOFF) run signoff/sge_top.toml --early build/top/synth.v

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make bench          testbench runs on RTL"
	@echo "make model          protocol models (outside CI)"
	@echo "make lane-place     lane from synthesis to detailed placement"
	@echo "make top-place      top from synthesis to detailed placement"
	@echo "make ci             what CI runs on every landing"
