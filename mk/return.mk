# ============================================================================
# return.mk  Return path stages in the netlists, and their faults
# ============================================================================

RETURN_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

PYTHON              ?= python3
BUILD               ?= $(RETURN_ROOT)/build
FLOW_HOME           ?= /opt/orfs/flow
RETURN_DIR           = $(BUILD)/return

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

RETURN_TOP_NETLIST  ?= $(BUILD)/top/final.v
RETURN_LANE_NETLIST ?= $(BUILD)/lane/final.v

# Slow corner. Only pin directions, arcs and the ff, latch, clock gate and
# memory groups are read, which are the same at every corner.
RETURN_LIB_DIR      ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
RETURN_CELL_LIBS    ?= $(foreach vt,RVT LVT SLVT, \
                         $(RETURN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                         $(RETURN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                         $(RETURN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                         $(RETURN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                         $(RETURN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
RETURN_MACRO_LIBS   ?= $(RETURN_LIB_DIR)/fakeregfile_128x64.lib $(RETURN_LIB_DIR)/fakeregfile_64x64.lib \
                       $(RETURN_ROOT)/views/d2d_phy_ss.lib

return_path          = $(PYTHON) $(RETURN_ROOT)/checks/return_path.py
return_check         = $(return_path) check --liberty $(RETURN_CELL_LIBS) $(RETURN_MACRO_LIBS)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

.PHONY: return-path return-path-fault

return-path:
	@mkdir -p $(RETURN_DIR)
	@$(return_check) --top-netlist $(RETURN_TOP_NETLIST) --lane-netlist $(RETURN_LANE_NETLIST) \
	    > $(RETURN_DIR)/return_path.txt 2>&1; status=$$?; \
	cat $(RETURN_DIR)/return_path.txt; exit $$status

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------

# Flops of the return path as named after synthesis. The select flops feed
# one lane, 2 * pair + lane, and the lane flops feed every lane. A port
# register is held in four slices of 64 bits, each behind its own clock
# gate, so bit b is bit b mod 64 of slice b / 64.
RETURN_FAULT_DIR     = $(RETURN_DIR)/faults
RETURN_CHAIN_TOP    ?= g_pair[1].u_select/g_lane[0].g_port_slice[0].slice[5]
RETURN_CHAIN_TOP_AT ?= g_lane[2].u_lane
RETURN_CHAIN_LANE   ?= u_table/ret_accept
RETURN_CUT_TOP      ?= g_pair[3].u_select/g_lane[1].g_port_slice[0].slice[7]
RETURN_CUT_TOP_AT   ?= g_lane[7].u_lane
RETURN_CUT_LANE     ?= u_return/write_enable[2]

# expect NAME LANE NOTE COMMAND..., where LANE is a lane that must fail
# with NOTE among its notes, 'all' for every lane, 'pass' for the base case
# or 'error' for a reader that must stop. rises NAME LANE holds the case to
# a most-stages figure above that of the base case.
define return_expect
set -f; \
lanes() { awk '$$1 == "PASS" || $$1 == "FAIL" { print $$2 }' $(RETURN_FAULT_DIR)/base.txt; }; \
notes() { awk -v lane="$$2" '/^(PASS|FAIL|INFO)  / { on = $$1 == "FAIL" && $$2 == lane; next } \
                            /^      / { if (on) print; next } { on = 0 }' $$1; }; \
most() { awk -v lane="$$2" '($$1 == "PASS" || $$1 == "FAIL") && $$2 == lane { print $$6 }' $$1; }; \
expect() { \
  name=$$1; want=$$2; note=$$3; shift 3; log=$(RETURN_FAULT_DIR)/$$name.txt; \
  "$$@" > $$log 2>&1; code=$$?; \
  if [ $$want = pass ]; then \
    if [ $$code -eq 0 ]; then echo "$$name: passes as given"; \
    else echo "$$name: fails as given, so its cases show nothing, see $$log"; failed=1; fi; \
    return; \
  fi; \
  if [ $$want = error ]; then \
    if [ $$code -eq 1 ] && grep -q '^error:' $$log; then echo "$$name: caught, $$(grep -m 1 '^error:' $$log | cut -c 1-160)"; \
    else echo "$$name: NOT caught, exit $$code, see $$log"; failed=1; fi; \
    return; \
  fi; \
  targets=$$want; [ $$want = all ] && targets=$$(lanes); \
  missed=""; \
  for target in $$targets; do notes $$log $$target | grep -qF "$$note" || missed="$$missed $$target"; done; \
  if [ $$code -eq 1 ] && [ -n "$$targets" ] && [ -z "$$missed" ]; then \
    first=$$(echo $$targets | cut -d ' ' -f 1); \
    echo "$$name: caught in $$(echo $$targets | wc -w) of $$(lanes | wc -l) lanes," \
         "$$first: $$(notes $$log $$first | grep -F "$$note" | head -n 1 | sed 's/^ *//')"; \
  else echo "$$name: NOT caught, exit $$code,$${missed:- no lanes} not failing, see $$log"; failed=1; fi; \
}; \
rises() { \
  before=$$(most $(RETURN_FAULT_DIR)/base.txt $$2); after=$$(most $(RETURN_FAULT_DIR)/$$1.txt $$2); \
  if [ -n "$$before" ] && [ -n "$$after" ] && [ "$$after" -gt "$$before" ]; then \
    echo "$$1: most stages of $$2 rise from $$before to $$after"; \
  else echo "$$1: most stages of $$2 do not rise, '$$before' before, '$$after' after"; failed=1; fi; \
}; \
plant() { \
  name=$$1; from=$$2; shift 2; copy=$(RETURN_FAULT_DIR)/$$name.v; \
  if ! $(return_path) plant --netlist $$from --out $$copy "$$@" > $(RETURN_FAULT_DIR)/$$name.plant.txt 2>&1 \
     || cmp -s $$from $$copy; then \
    echo "$$name: the plant changed nothing, $$(tail -n 1 $(RETURN_FAULT_DIR)/$$name.plant.txt)"; \
    failed=1; return 1; \
  fi; \
}; \
failed=0
endef

return-path-fault:
	@rm -rf $(RETURN_FAULT_DIR) && mkdir -p $(RETURN_FAULT_DIR)
	@$(return_expect); \
	dir=$(RETURN_FAULT_DIR); top=$(RETURN_TOP_NETLIST); lane=$(RETURN_LANE_NETLIST); \
	for input in $$top $$lane; do \
	  [ -f $$input ] || { echo "no netlist $$input, the fault cases were not run"; exit 1; }; \
	done; \
	\
	expect base pass "" $(return_check) --top-netlist $$top --lane-netlist $$lane; \
	[ $$failed -eq 0 ] || exit 1; \
	\
	plant chain_top $$top --chain --instance '$(RETURN_CHAIN_TOP)' && \
	  expect chain_top '$(RETURN_CHAIN_TOP_AT)' "a path of" $(return_check) --top-netlist $$dir/chain_top.v --lane-netlist $$lane && \
	  rises chain_top '$(RETURN_CHAIN_TOP_AT)'; \
	rm -f $$dir/chain_top.v; \
	plant chain_lane $$lane --chain --instance '$(RETURN_CHAIN_LANE)' && \
	  expect chain_lane all "a path of" $(return_check) --top-netlist $$top --lane-netlist $$dir/chain_lane.v && \
	  rises chain_lane $$(lanes | head -n 1); \
	rm -f $$dir/chain_lane.v; \
	\
	plant cut_top $$top --cut --instance '$(RETURN_CUT_TOP)' && \
	  expect cut_top '$(RETURN_CUT_TOP_AT)' "no path from" $(return_check) --top-netlist $$dir/cut_top.v --lane-netlist $$lane; \
	rm -f $$dir/cut_top.v; \
	plant cut_lane $$lane --cut --instance '$(RETURN_CUT_LANE)' && \
	  expect cut_lane all "without a path" $(return_check) --top-netlist $$top --lane-netlist $$dir/cut_lane.v; \
	rm -f $$dir/cut_lane.v; \
	\
	expect no_netlist error "" $(return_check) --top-netlist $$top --lane-netlist $$dir/missing.v; \
	sed '3s/^/ @ /' $$lane > $$dir/unread.v; \
	expect unread_line error "" $(return_check) --top-netlist $$top --lane-netlist $$dir/unread.v; \
	head -c $$(( $$(stat -c %s $$top) / 2 )) $$top > $$dir/short.v; \
	expect short_netlist error "" $(return_check) --top-netlist $$dir/short.v --lane-netlist $$lane; \
	rm -f $$dir/unread.v $$dir/short.v; \
	exit $$failed
