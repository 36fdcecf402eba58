# ============================================================================
# bench.mk  Testbench builds and runs, two- and four-state
# ============================================================================

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD  ?= 0.943
BENCH_TIMEOUT ?= 600

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL, the bench and its runs come from design.json, where it exists.
# The PHY's port stub gives way to its behavioural model. A run is named by
# its plusargs without the test= prefix, for example reject_seed-2.
BENCH_JSON = python3 -c 'import glob, json; d = json.load(open("design.json")); $(1)' 2>/dev/null

ifneq ($(wildcard design.json),)
BENCH_RTL     := $(shell $(call BENCH_JSON,print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))))
BENCH_SOURCES := $(shell $(call BENCH_JSON,print(" ".join(d["bench"]["files"]))))
BENCH_ARGS    := $(shell $(call BENCH_JSON,print(" ".join(a.strip().replace(" ", "@") for a in d["bench"]["plusargs"]))))
endif

ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL     := $(wildcard rtl/lib/*.sv) $(wildcard rtl/lane/*.sv) $(wildcard rtl/*.sv)
BENCH_SOURCES := tb/sge_phy_link_pkg.sv tb/sge_tb.sv
BENCH_ARGS    := +test=workload +test=dense32 +test=dense4 +test=coalesce +test=retire +test=reject \
                 +test=core_reset +test=lite_reset +test=sb_reset +test=protocol +test=backpressure \
                 +test=registers
endif

# The sign-off's extra bench is this testbench with checks bound inside the
# engine, which the design's bench may not hold. It has the same top, so its
# files join the one build, and its runs are added unless the design's bench
# has them already.
BENCH_EXTRA = python3 -c 'import tomllib; d = tomllib.load(open("signoff/sge_top.toml", "rb")); $(1)' 2>/dev/null

ifneq ($(wildcard signoff/sge_top.toml),)
BENCH_EXTRA_SOURCES := $(shell $(call BENCH_EXTRA,print(" ".join(f for b in d.get("extra_bench", []) for f in b["files"]))))
BENCH_EXTRA_ARGS    := $(shell $(call BENCH_EXTRA,print(" ".join(a.strip().replace(" ", "@") for b in d.get("extra_bench", []) for a in b["plusargs"]))))
endif

BENCH_SOURCES := $(BENCH_SOURCES) $(filter-out $(BENCH_SOURCES),$(BENCH_EXTRA_SOURCES))
BENCH_ARGS    := $(BENCH_ARGS) $(filter-out $(BENCH_ARGS),$(BENCH_EXTRA_ARGS))

bench_name = $(subst =,-,$(subst @+,_,$(patsubst +test=%,%,$(1))))
BENCH_RUNS    := $(foreach args,$(BENCH_ARGS),$(call bench_name,$(args)))

BENCH_MODELS  := views/fakeregfile_128x64.sv views/fakeregfile_64x64.sv views/asap7_icg_model.sv \
                 views/d2d_phy_model.sv
BENCH_FILES   := $(filter %_pkg.sv,$(BENCH_SOURCES)) $(BENCH_MODELS) \
                 $(filter-out rtl/d2d_phy.sv,$(BENCH_RTL)) $(filter-out %_pkg.sv,$(BENCH_SOURCES))
BENCH_DATA    := tests/cases/coalesce.mem

# plusargs of a run, the clock period last as in sign-off
bench_args = $(subst @, ,$(firstword $(foreach args,$(BENCH_ARGS),$(if $(filter $(1),$(call bench_name,$(args))),$(args))))) \
             +period_ns=$(BENCH_PERIOD)

# Verdict of one log: the last line before the simulator's closing report
# must be BENCH PASS, with no failure or error anywhere, and the run must
# exit with 0, since the four-state simulator reports a failed assertion as
# an ERROR line and its exit status alone
define bench_verdict
	@printf '%-24s %-6s %8s  %s\n' run result seconds figures; \
	status=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(1)/run.$$run.log; \
	    last=$$(grep -v -E '^- |^FIGURE |^SIGNOFF |^\s*$$' $$log 2>/dev/null | tail -n 1); \
	    code=$$(cat $(1)/run.$$run.status 2>/dev/null); \
	    if [ "$$last" = "BENCH PASS" ] && [ "$$code" = 0 ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|^ERROR' $$log; then \
	        result=PASS; \
	    else \
	        result=FAIL; status=1; \
	    fi; \
	    figures=$$(grep -E '^FIGURE ' $$log 2>/dev/null | grep -v ' cycles ' | cut -d' ' -f2- | paste -sd' '); \
	    printf '%-24s %-6s %8s  %s\n' $$run $$result "$$(cat $(1)/run.$$run.time 2>/dev/null)" "$$figures"; \
	    if [ $$result = FAIL ]; then grep -m3 -E 'ERROR|BENCH FAIL|%Error' $$log | sed 's/^/    /'; fi; \
	done; \
	awk '{ total += $$1 } END { printf "total %.1f s\n", total }' $(BENCH_RUNS:%=$(1)/run.%.time); \
	exit $$status
endef

.PHONY: bench bench-build bench-four-state

# ----------------------------------------------------------------------------
# Two-state build and runs
# ----------------------------------------------------------------------------

BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --top-module sge_tb \
                         --x-initial unique --x-assign unique \
                         -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
                         -Wno-MODDUP -Wno-TIMESCALEMOD -j $(BENCH_THREADS)

$(BENCH_DIR)/verilator/bench: $(BENCH_FILES) mk/bench.mk
	@mkdir -p $(BENCH_DIR)/verilator
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/verilator/obj -o ../bench \
	    -CFLAGS -O1 $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	    || { grep -m5 '%Error' $(BENCH_DIR)/verilator/build.log; exit 1; }

$(BENCH_DIR)/verilator/run.%.log: $(BENCH_DIR)/verilator/bench $(BENCH_DATA)
	-@/usr/bin/time -f '%e' -o $(BENCH_DIR)/verilator/run.$*.time \
	    timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/verilator/bench +verilator+seed+1 \
	    $(call bench_args,$*) > $@ 2>&1; echo $$? > $(BENCH_DIR)/verilator/run.$*.status

bench-build: $(BENCH_DIR)/verilator/bench

bench: bench-build
	@rm -f $(BENCH_DIR)/verilator/run.*.log $(BENCH_DIR)/verilator/run.*.time $(BENCH_DIR)/verilator/run.*.status
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(BENCH_RUNS:%=$(BENCH_DIR)/verilator/run.%.log)
	$(call bench_verdict,$(BENCH_DIR)/verilator)

# ----------------------------------------------------------------------------
# Workload rate over seeds
# ----------------------------------------------------------------------------

# The workload run of the two-state build on seeds 1 to RATE_SEEDS, one log
# a seed, with the chiplet's answers in random flit fields. A seed passes
# only on an exit status of 0, BENCH PASS as the last line, no failure or
# error line, all four window figures and the count of tags retried twice
# in a row. The seeds must also end on different cycles, or they did not
# change the stimulus. RATE_LATENCY, if set, is the chiplet's latency in
# the rate windows, and a seed then fails unless its run used it.
RATE_SEEDS   ?= 32
RATE_ARGS    ?= +flit_fields=random
RATE_LATENCY ?=
RATE_DIR      = $(BENCH_DIR)/rate
RATE_FIGURES := window_sectors_short window_sectors_long window_retries_short window_retries_long
RATE_TWICE   := sectors retried twice in a row

$(RATE_DIR)/run.seed-%.log: $(BENCH_DIR)/verilator/bench $(BENCH_DATA)
	@mkdir -p $(RATE_DIR)
	-@/usr/bin/time -f '%e' -o $(RATE_DIR)/run.seed-$*.time \
	    timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/verilator/bench +verilator+seed+$* \
	    $(call bench_args,workload) $(RATE_ARGS) $(if $(strip $(RATE_LATENCY)),+chiplet_latency=$(strip $(RATE_LATENCY))) \
	    > $@ 2>&1; echo $$? > $(RATE_DIR)/run.seed-$*.status

bench-rate: bench-build
	@rm -f $(RATE_DIR)/run.seed-*
	@$(MAKE) --no-print-directory -j $(BENCH_THREADS) -f $(firstword $(MAKEFILE_LIST)) \
	    $(foreach seed,$(shell seq 1 $(RATE_SEEDS)),$(RATE_DIR)/run.seed-$(seed).log)
	@printf 'chiplet latency: %s\n' "$(if $(strip $(RATE_LATENCY)),$(strip $(RATE_LATENCY)) cycles (RATE_LATENCY),derived by the run)"; \
	printf '%-5s %-6s %13s %13s %13s %13s %13s %8s\n' seed result sectors_short sectors_long retries_short \
	    retries_long retried_twice seconds; \
	status=0; passed=0; \
	for seed in $$(seq 1 $(RATE_SEEDS)); do \
	    log=$(RATE_DIR)/run.seed-$$seed.log; \
	    last=$$(grep -v -E '^- |^FIGURE |^\s*$$' $$log 2>/dev/null | tail -n 1); \
	    code=$$(cat $(RATE_DIR)/run.seed-$$seed.status 2>/dev/null); \
	    values=""; parsed=1; \
	    for name in $(RATE_FIGURES); do \
	        value=$$(sed -n "s/^FIGURE $$name \([0-9][0-9]*\)\s*$$/\1/p" $$log 2>/dev/null | tail -n 1); \
	        if [ -z "$$value" ]; then value=-; parsed=0; fi; \
	        values="$$values $$value"; \
	    done; \
	    value=$$(sed -n "s/^NOTE .*: $(RATE_TWICE): \([0-9][0-9]*\),.*$$/\1/p" $$log 2>/dev/null | tail -n 1); \
	    if [ -z "$$value" ]; then value=-; parsed=0; fi; \
	    values="$$values $$value"; \
	    used=$$(sed -n 's/^FIGURE pin_latency_cycles \([0-9][0-9]*\)\s*$$/\1/p' $$log 2>/dev/null | tail -n 1); \
	    other=0; \
	    if [ -n "$(strip $(RATE_LATENCY))" ] && [ "$$used" != "$(strip $(RATE_LATENCY))" ]; then parsed=0; other=1; fi; \
	    if [ "$$last" = "BENCH PASS" ] && [ "$$code" = 0 ] && [ $$parsed = 1 ] \
	        && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|^ERROR' $$log; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; status=1; \
	    fi; \
	    printf '%-5s %-6s %13s %13s %13s %13s %13s %8s\n' $$seed $$result $$values \
	        "$$(tail -n 1 $(RATE_DIR)/run.seed-$$seed.time 2>/dev/null || echo -)"; \
	    if [ $$result = FAIL ]; then \
	        { grep -m2 -E '^ERROR|BENCH FAIL|%Error' $$log 2>/dev/null || echo "no verdict in $$log"; } \
	            | cut -c1-300 | sed 's/^/    /'; \
	        if [ $$other = 1 ]; then echo "    chiplet latency $${used:-unknown}, not $(strip $(RATE_LATENCY))"; fi; \
	    fi; \
	done; \
	endings=$$(cat $(RATE_DIR)/run.seed-*.log 2>/dev/null | grep -c -E '^FIGURE cycles '); \
	distinct=$$(cat $(RATE_DIR)/run.seed-*.log 2>/dev/null | grep -E '^FIGURE cycles ' | sort -u | wc -l); \
	if [ $$endings -gt 1 ] && [ $$distinct -lt 2 ]; then \
	    echo "bench-rate: all $$endings seeds that ended did so on the same cycle, so the seeds did not change the stimulus"; \
	    status=1; \
	fi; \
	echo "bench-rate: $$passed of $(RATE_SEEDS) seeds pass"; \
	exit $$status

.PHONY: bench-rate

# ----------------------------------------------------------------------------
# Four-state runs in the simulator
# ----------------------------------------------------------------------------

# The simulator's command is the recipe run_four_state of the tool include:
# $(1) file list, $(2) top, $(3) plusargs, $(4) work folder
$(BENCH_DIR)/four_state/files.f: $(BENCH_FILES) mk/bench.mk
	@mkdir -p $(BENCH_DIR)/four_state
	@printf '%s\n' $(BENCH_FILES) > $@

$(BENCH_DIR)/four_state/run.%.log: $(BENCH_DIR)/four_state/files.f $(BENCH_DATA)
	$(if $(value run_four_state),,$(error the tool include defines no run_four_state recipe))
	-@/usr/bin/time -f '%e' -o $(BENCH_DIR)/four_state/run.$*.time timeout $(BENCH_TIMEOUT) \
	    $(call run_four_state,$(BENCH_DIR)/four_state/files.f,sge_tb,$(call bench_args,$*),$(BENCH_DIR)/four_state/work) \
	    > $@ 2>&1; echo $$? > $(BENCH_DIR)/four_state/run.$*.status

bench-four-state: $(BENCH_DIR)/four_state/files.f
	@rm -f $(BENCH_DIR)/four_state/run.*.log $(BENCH_DIR)/four_state/run.*.time $(BENCH_DIR)/four_state/run.*.status
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(BENCH_RUNS:%=$(BENCH_DIR)/four_state/run.%.log)
	$(call bench_verdict,$(BENCH_DIR)/four_state)

# ----------------------------------------------------------------------------
# Workload probe
# ----------------------------------------------------------------------------

# The bench's own build with tests/probes/workload_probe.sv bound into every
# lane, and its workload run. It prints figures and judges nothing.
PROBE_FILES := $(BENCH_FILES) tests/probes/workload_probe.sv

$(BENCH_DIR)/probe/bench: $(PROBE_FILES) mk/bench.mk
	@mkdir -p $(BENCH_DIR)/probe
	verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_DIR)/probe/obj -o ../bench \
	    -CFLAGS -O1 $(PROBE_FILES) > $(BENCH_DIR)/probe/build.log 2>&1 \
	    || { grep -m5 '%Error' $(BENCH_DIR)/probe/build.log; exit 1; }

bench-probe: $(BENCH_DIR)/probe/bench $(BENCH_DATA)
	@timeout $(BENCH_TIMEOUT) $(BENCH_DIR)/probe/bench +verilator+seed+1 $(call bench_args,workload) \
	    > $(BENCH_DIR)/probe/run.workload.log 2>&1 \
	    || { tail -n 5 $(BENCH_DIR)/probe/run.workload.log; exit 1; }
	@grep -E '^(PROBE|FIGURE sectors_per_kcycle)' $(BENCH_DIR)/probe/run.workload.log \
	    | sed 's/sge_tb\.dut\.//; s/\.u_lane\.u_workload_probe//'
	@test $$(grep -c '^PROBE' $(BENCH_DIR)/probe/run.workload.log) -eq 8 \
	    || { echo "bench-probe: not eight PROBE lines"; exit 1; }

.PHONY: bench-probe
