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
include mk/figures.mk
include mk/flat.mk
include mk/return.mk
include mk/formal.mk
include mk/handoff.mk

SIGNOFF       ?= signoff
LEVELS        := sge_lane sge_top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Sources against the lock, the testbench on RTL with its coverage and
# mutants, the proof of the lane credit register's reset and its fault, the
# lane through detailed placement with its stage checks, equivalence, early
# sign-off of both levels (the top's synthesis takes the lane's routed views,
# so the lane is routed too), the floorplan check and the lane's scan shift.
# Every step runs, and any failed step fails the run.
CI_STEPS := ci-signoff credit-proof credit-proof-fault ci-flow lane-equiv ci-early floorplan-check \
            floorplan-check-fault scan-lane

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
	$(SIGNOFF) run signoff/sge_top.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_top
	$(SIGNOFF) run signoff/sge_lane.toml --only lock,design,coverage -j 4 --out build/signoff/ci_lane

ci-flow: flow-ci

ci-early: flow-ci top-synth
	$(SIGNOFF) run signoff/sge_lane.toml --early build/lane/place.def -j 4 --out build/signoff/early_lane
	$(SIGNOFF) run signoff/sge_top.toml --early build/top/synth/synth.v -j 4 --out build/signoff/early_top

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Each level's views go to build/handoff/LEVEL as the flow wrote them, with a
# manifest of their hashes, the run and the commit of the checkout, for
# example make handoff LANE_RUN=L11 TOP_RUN=T18 (by default the commit names
# the runs). The targets first bring
# every stage up to date, so the files are those of the checkout. One
# extraction serves both corners, so one SPEF stands for SS and FF.
HANDOFF_DIR := build/handoff
CHECKOUT    := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
LANE_RUN    ?= lane-$(CHECKOUT)
TOP_RUN     ?= top-$(CHECKOUT)

# kind:view:file
LANE_HANDOFF_FILES := gds:-:build/lane/final.gds lef:-:build/lane/sge_lane.lef \
                      liberty:SS:build/lane/sge_lane_SS.lib liberty:FF:build/lane/sge_lane_FF.lib \
                      netlist:-:build/lane/final.v spef:SS:build/lane/final.spef spef:FF:build/lane/final.spef \
                      sdc:func:constraints/sge_lane.sdc sdc:shift:constraints/sge_lane_shift.sdc
TOP_HANDOFF_FILES  := gds:-:build/top/final.gds lef:-:build/top/sge_top.lef \
                      liberty:SS:build/top/sge_top_SS.lib liberty:FF:build/top/sge_top_FF.lib \
                      netlist:-:build/top/final.v spef:SS:build/top/final.spef spef:FF:build/top/final.spef \
                      sdc:func:constraints/sge_top.sdc sdc:shift:constraints/sge_top_shift.sdc \
                      bumps:-:build/top/floorplan/power_sources.toml

# The top's stage records hold the hash of each lane view that the stage
# read, and its hand-off fails unless they match the lane's hand-off. Flat
# timing reads the lane's netlist and SPEF from the same paths.
TOP_RECORDS        := build/top/.hash/final build/top/.hash/views build/top/.hash/gds

handoff_copy = $(PYTHON) flow/handoff.py --root . --level $(1) --run '$(2)' --out $(HANDOFF_DIR)/$(1) \
               $(addprefix --file ,$(3))

.PHONY: handoff handoff-lane handoff-top
handoff: handoff-lane handoff-top

handoff-lane: lane-handoff
	@$(call handoff_copy,sge_lane,$(LANE_RUN),$(LANE_HANDOFF_FILES))

handoff-top: top-handoff handoff-lane
	@$(call handoff_copy,sge_top,$(TOP_RUN),$(TOP_HANDOFF_FILES)) \
	    --views $(HANDOFF_DIR)/sge_lane/MANIFEST.txt $(addprefix --built-with ,$(TOP_RECORDS))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level is built from the sources, lane first, handed off and signed
# off whole, one level at a time because a run takes up to 36 GB. The
# project's own scripts follow. Every step runs, and any failed step fails
# the target.
SIGNOFF_JOBS  ?= 8
OWN_CHECKS    := scan-lane scan-top four-state-netlist scan-fault four-state-fault \
                 flat-timing clock-tree flat-timing-fault clock-tree-fault \
                 return-path return-path-fault figures-lane figures-top figures-fault \
                 handoff-fault phy-views phy-views-fault
SIGNOFF_STEPS := handoff-lane signoff-lane handoff-top signoff-top $(OWN_CHECKS)

.PHONY: signoff signoff-lane signoff-top
signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "==== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-lane:
	$(SIGNOFF) run signoff/sge_lane.toml -j $(SIGNOFF_JOBS) --record

# The sign-off reads the bump sources from a committed copy of what the
# floorplan generates; a run on a stale copy would weigh bumps that the
# layout does not have.
TOP_BUMPS      := $(BUILD)/top/floorplan/power_sources.toml
TOP_BUMPS_EDGE := $(BUILD)/top/floorplan/power_sources_edge.toml

.PHONY: bumps bumps-check
bumps: $(BUILD)/top/floorplan.odb
	cp $(TOP_BUMPS) signoff/sge_top.bumps.toml
	cp $(TOP_BUMPS_EDGE) signoff/sge_top.bumps_edge.toml

bumps-check:
	@for pair in $(TOP_BUMPS):signoff/sge_top.bumps.toml $(TOP_BUMPS_EDGE):signoff/sge_top.bumps_edge.toml; do \
	    built=$${pair%%:*}; kept=$${pair##*:}; \
	    test -f $$built || { echo "no bump sources at $$built: build the top's floorplan first"; exit 1; }; \
	    cmp -s $$built $$kept || { echo "$$kept differs from the floorplan's $$built: run make bumps"; exit 1; }; \
	    echo "bump sources: $$kept matches the floorplan"; \
	done

signoff-top: bumps-check
	$(SIGNOFF) run signoff/sge_top.toml -j $(SIGNOFF_JOBS) --record

# A release run applies the release bars, counts the design's own bench
# alone, allows nothing open, and compares its figures with runs/signoff.csv,
# which the record runs above write. Each level has an output folder of its
# own, so the record runs' reports stay; the top's levels check reads the
# lane's record run.
.PHONY: release release-lane release-top
release: release-lane release-top

release-lane:
	$(SIGNOFF) run signoff/sge_lane.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/release_lane

release-top: bumps-check
	$(SIGNOFF) run signoff/sge_top.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/release_top

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make bench          testbench runs on RTL"
	@echo "make bench-rate     the workload run on seeds 1 to 32, answers in random flit fields,"
	@echo "                    judged on its full-rate windows"
	@echo "make model          protocol models (outside CI)"
	@echo "make credit-proof   proof that lane 1's req_credit register needs no reset"
	@echo "make lane-place     lane from synthesis to detailed placement"
	@echo "make top-place      top from synthesis to detailed placement"
	@echo "make lane-handoff   lane routed, with GDS, views and picture"
	@echo "make top-gds        top routed and streamed with the lanes' layouts"
	@echo "make handoff        hand-off views of both levels in build/handoff, with"
	@echo "                    LANE_RUN and TOP_RUN naming the runs"
	@echo "make signoff        every level built and signed off, then the own checks"
	@echo "make release        both levels signed off at the release bars, against the record"
	@echo "make ci             what CI runs on every landing"
