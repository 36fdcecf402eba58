# ============================================================================
# Makefile  Sapajou-SGE build, checks and sign-off
# ============================================================================

.DEFAULT_GOAL := help

include tools/tools.mk
include mk/flow.mk
include mk/bench.mk
include mk/model.mk
include mk/checks.mk
include mk/scan.mk

SIGNOFF       ?= signoff
LEVELS        := sge_lane sge_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Sources against the lock, the testbench on RTL with its mutants, the lane
# through detailed placement with its stage checks, equivalence, early
# sign-off of both levels and the floorplan check. Every step runs, and any
# failed step fails the run.
CI_STEPS := ci-signoff ci-flow lane-equiv ci-early floorplan-check floorplan-check-fault

.PHONY: ci ci-signoff ci-early ci-flow
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "==== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	$(SIGNOFF) run signoff/sge_top.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_top
	$(SIGNOFF) run signoff/sge_lane.toml --only lock,design -j 4 --out build/signoff/ci_lane

ci-flow: flow-ci

ci-early: flow-ci top-synth
	$(SIGNOFF) run signoff/sge_lane.toml --early build/lane/place.def -j 4 --out build/signoff/early_lane
	$(SIGNOFF) run signoff/sge_top.toml --early build/top/synth/synth.v -j 4 --out build/signoff/early_top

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
