# ============================================================================
# handoff.mk  Fault cases of the hand-off manifest
# ============================================================================

HANDOFF_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

PYTHON             ?= python3
BUILD              ?= $(HANDOFF_ROOT)/build
HANDOFF_CHECKS_DIR  = $(BUILD)/checks/handoff

.PHONY: handoff-fault

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------

# expect NAME WANT COMMAND..., where WANT is the check that must fail, or
# 'error' for a copy that must stop, or 'pass' for a base case
define handoff_expect
expect() { \
  name=$$1; want=$$2; shift 2; log=$$dir/$$name.txt; \
  "$$@" > $$log 2>&1; code=$$?; \
  if [ $$want = pass ]; then \
    if [ $$code -eq 0 ]; then echo "$$name: passes as given"; \
    else echo "$$name: fails as given, so its cases show nothing, see $$log"; failed=1; fi; \
  elif [ $$want = error ]; then \
    if [ $$code -eq 2 ] && grep -q '^error:' $$log; then echo "$$name: caught, $$(grep -m 1 '^error:' $$log | cut -c 1-160)"; \
    else echo "$$name: NOT caught, exit $$code, see $$log"; failed=1; fi; \
  elif [ $$code -eq 1 ] && grep -q "^FAIL  $$want" $$log; then \
    echo "$$name: caught, $$(grep -m 1 -A 2 "^FAIL  $$want" $$log | tail -n 1 | sed 's/^ *//' | cut -c 1-160)"; \
  else echo "$$name: NOT caught, exit $$code, see $$log"; failed=1; fi; \
}; \
planted() { \
  if [ ! -s $$2 ] || cmp -s $$1 $$2; then echo "$$3: the plant changed nothing"; failed=1; return 1; fi; \
}; \
failed=0
endef

# The manifest's cases run on small files of their own: a lane hand-off, and
# a top hand-off whose stage records name the lane's views.
handoff_fault_copy = $(PYTHON) $(HANDOFF_ROOT)/flow/handoff.py --root $(HANDOFF_ROOT) --level $(1) --run '$(2)' \
                     --out $(3) $(4)

handoff-fault:
	@rm -rf $(HANDOFF_CHECKS_DIR)/manifest && mkdir -p $(HANDOFF_CHECKS_DIR)/manifest/src
	@$(handoff_expect); dir=$(HANDOFF_CHECKS_DIR)/manifest; src=$$dir/src; \
	rel=$$(realpath -s --relative-to=$(HANDOFF_ROOT) $$dir); \
	echo 'MACRO lane END lane' > $$src/lane.lef; echo 'library (lane) { }' > $$src/lane.lib; \
	echo 'module top; endmodule' > $$src/top.v; \
	lane_files="--file lef:-:$$rel/src/lane.lef --file liberty:SS:$$rel/src/lane.lib"; \
	expect lane_base pass $(call handoff_fault_copy,lane,F1,$$rel/lane,$$lane_files); \
	( cd $(HANDOFF_ROOT) && sha256sum $$rel/src/lane.lef $$rel/src/lane.lib ) > $$dir/record_good; \
	top="--file netlist:-:$$rel/src/top.v --views $$rel/lane/MANIFEST.txt"; \
	expect top_base pass $(call handoff_fault_copy,top,F2,$$rel/top,$$top --built-with $$rel/record_good); \
	\
	sed '1{s/^0/f/;t;s/^./0/}' $$dir/record_good > $$dir/record_stale; \
	planted $$dir/record_good $$dir/record_stale stale_view && \
	  expect stale_view top $(call handoff_fault_copy,top,F2,$$rel/top,$$top --built-with $$rel/record_stale); \
	sed 's/lane\.l/other.l/' $$dir/record_good > $$dir/record_other; \
	planted $$dir/record_good $$dir/record_other record_names_none && \
	  expect record_names_none top $(call handoff_fault_copy,top,F2,$$rel/top,$$top --built-with $$rel/record_other); \
	expect missing_record error $(call handoff_fault_copy,top,F2,$$rel/top,$$top --built-with $$rel/record_missing); \
	expect missing_file error $(call handoff_fault_copy,lane,F1,$$rel/lane,$$lane_files --file gds:-:$$rel/src/final.gds); \
	expect no_run_name error $(call handoff_fault_copy,lane,,$$rel/lane,$$lane_files); \
	exit $$failed
