# ============================================================================
# scan.mk  Scan shift and four-state reset checks of the netlists
# ============================================================================

SCAN_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SCAN_ROOT)/tools/scan.mk

PYTHON             ?= python3
FLOW_HOME          ?= /opt/orfs/flow
PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7
SCAN_DIR           ?= $(SCAN_ROOT)/build/scan
SCAN_MARGIN        ?= 64
SCAN_SHIFT_RESET   ?= released

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Each chain list lies beside its netlist, as the stitching stage writes it.
SCAN_LANE_NETLIST  ?= $(SCAN_ROOT)/build/lane/final.v
SCAN_TOP_NETLIST   ?= $(SCAN_ROOT)/build/top/final.v
SCAN_LANE_CHAINS   ?= $(dir $(SCAN_LANE_NETLIST))scan_chains.txt
SCAN_TOP_CHAINS    ?= $(dir $(SCAN_TOP_NETLIST))scan_chains.txt

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

SCAN_CELL_DIR       = $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_CELLS      = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(SCAN_CELL_DIR)/asap7sc7p5t_$(group)_RVT_*.v))
SCAN_VT_CELLS       = $(SCAN_DIR)/cells/cells_L.v $(SCAN_DIR)/cells/cells_SL.v
SCAN_MODELS         = $(SCAN_KIT_CELLS) $(SCAN_VT_CELLS)
SCAN_CELLS          = $(SCAN_MODELS) $(SCAN_CELL_DIR)/empty.v
SCAN_MACROS         = $(SCAN_ROOT)/views/fakeregfile_128x64.sv $(SCAN_ROOT)/views/fakeregfile_64x64.sv
SCAN_PHY            = $(SCAN_ROOT)/tb/sge_phy_link_pkg.sv $(SCAN_ROOT)/views/d2d_phy_model.sv

# The kit models only its regular-Vt cells. The other two flavours have the
# same functions, so each gets a renamed copy of every module.
$(SCAN_DIR)/cells/cells_%.v: $(SCAN_KIT_CELLS) $(SCAN_CELL_DIR)/empty.v
	@test $(words $(SCAN_KIT_CELLS)) -eq 5 || { echo "scan: 5 cell model files expected in $(SCAN_CELL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@{ echo '`timescale 1ns/10ps'; \
	   awk '/^module /{keep=1} keep{print} /^endmodule/{keep=0}' $(SCAN_KIT_CELLS) $(SCAN_CELL_DIR)/empty.v \
	   | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g'; } > $@.tmp && mv $@.tmp $@

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Reset ports during the shift, released or asserted
scan_reset_arg = +shift_reset=$(if $(filter released,$(SCAN_SHIFT_RESET)),1,$(if $(filter asserted,$(SCAN_SHIFT_RESET)),0,$(error SCAN_SHIFT_RESET is released or asserted)))

# Copy of an input: $(1) file, $(2) copy. Each run reads its own copies, so
# a netlist rewritten meanwhile cannot mix two versions.
define scan_copy
@test -s $(1) || { echo "scan: no file at $(1)"; exit 1; }
@mkdir -p $(dir $(2))
@cp $(1) $(2)
endef

# Chains traced in the netlists of $(1)/in and checked against the chain
# lists: $(1) folder, $(2) "top" to trace the top. Writes the testbench's
# lengths and inversions to $(1)/chains.args.
scan_trace_command = rm -f $(1)/chains.args; \
  $(PYTHON) $(SCAN_ROOT)/checks/scan_trace.py --models $(SCAN_MODELS) \
    --lane $(1)/in/lane.v --lane-chains $(1)/in/lane_chains.txt \
    $(if $(2),--top $(1)/in/top.v --top-chains $(1)/in/top_chains.txt) \
    --args $(1)/chains.args > $(1)/trace.txt 2>&1

define scan_trace
@$(call scan_trace_command,$(1),$(2)); \
  status=$$?; \
  grep -v '^PASS ' $(1)/trace.txt | sed 's/^/trace: /'; \
  exit $$status
endef

# File lists: $(1) folder, $(2) testbench files
scan_files_lane = printf '%s\n' $(SCAN_CELLS) $(SCAN_MACROS) $(1)/in/lane.v $(2) > $(1)/files.f
scan_files_top  = printf '%s\n' $(SCAN_CELLS) $(SCAN_MACROS) $(SCAN_PHY) $(1)/in/lane.v $(1)/in/top.v $(2) \
                  > $(1)/files.f

# One run: $(1) folder, $(2) testbench top, $(3) plusarg file or nothing.
# Its exit status, wall time and peak memory are kept beside the log.
define scan_sim
@cd $(1) && /usr/bin/time -f '%e s, %M kB' -o sim.time \
    $(call run_gate_sim,files.f,$(2),$(3),cache) > sim.log 2>&1; \
  echo $$? > $(1)/sim.status
endef

# Verdict of a run: $(1) folder, $(2) closing word (SCAN, FOUR-STATE),
# $(3) result lines that must pass, $(4) their number. A run passes on exit
# 0 with its closing PASS line, every result line passing and no FAIL.
define scan_verdict
@log=$(1)/sim.log; \
  test -f $$log || { echo "no log at $$log"; exit 1; }; \
  grep -E '^$(2) ' $$log | grep -v -E '^$(2) PASS' | cut -c 1-160; \
  expected=$(4); \
  passed=$$(grep -c -E '^$(3) .* PASS$$' $$log); \
  status=$$(cat $(1)/sim.status 2>/dev/null); \
  echo "$$(grep -E '^$(2) (PASS|FAIL),? ' $$log | tail -n 1), exit $${status:-none}, $$(cat $(1)/sim.time 2>/dev/null | tail -n 1)"; \
  if [ "$$status" = 0 ] && grep -q -E '^$(2) PASS,? ' $$log && [ "$$passed" -eq "$$expected" ] \
     && ! grep -q -E '^$(2) .*FAIL|^$(2) (MISMATCH|ERROR)|%Error|%Fatal' $$log; then \
    echo "$(2) PASS: $$passed of $$expected result lines pass, log in $$log"; \
  else \
    echo "$(2) FAIL: $$passed of $$expected result lines pass, log in $$log"; \
    grep -m 5 -E 'error|Error|MISMATCH' $$log | sed 's/^/    /'; \
    exit 1; \
  fi
endef

# ----------------------------------------------------------------------------
# Scan shift of the lane
# ----------------------------------------------------------------------------

SCAN_LANE_DIR       = $(SCAN_DIR)/lane
SCAN_LANE_TB        = $(SCAN_ROOT)/tb/scan_chain_check.sv $(SCAN_ROOT)/tb/scan_lane_tb.sv

scan-lane: $(SCAN_VT_CELLS)
	@rm -rf $(SCAN_LANE_DIR)/in
	$(call scan_copy,$(SCAN_LANE_NETLIST),$(SCAN_LANE_DIR)/in/lane.v)
	$(call scan_copy,$(SCAN_LANE_CHAINS),$(SCAN_LANE_DIR)/in/lane_chains.txt)
	$(call scan_trace,$(SCAN_LANE_DIR),)
	@{ cat $(SCAN_LANE_DIR)/chains.args; echo +margin=$(SCAN_MARGIN) $(scan_reset_arg); } > $(SCAN_LANE_DIR)/run.args
	@$(call scan_files_lane,$(SCAN_LANE_DIR),$(SCAN_LANE_TB))
	$(call scan_sim,$(SCAN_LANE_DIR),scan_lane_tb,run.args)
	$(call scan_verdict,$(SCAN_LANE_DIR),SCAN,SCAN CHAIN,$$(wc -l < $(SCAN_LANE_DIR)/chains.args))

# ----------------------------------------------------------------------------
# Scan shift of the top with lane netlists
# ----------------------------------------------------------------------------

SCAN_TOP_DIR        = $(SCAN_DIR)/top
SCAN_TOP_TB         = $(SCAN_ROOT)/tb/scan_chain_check.sv $(SCAN_ROOT)/tb/scan_top_tb.sv

# One more result line, for the PHY pins in test mode
scan-top: $(SCAN_VT_CELLS)
	@rm -rf $(SCAN_TOP_DIR)/in
	$(call scan_copy,$(SCAN_LANE_NETLIST),$(SCAN_TOP_DIR)/in/lane.v)
	$(call scan_copy,$(SCAN_LANE_CHAINS),$(SCAN_TOP_DIR)/in/lane_chains.txt)
	$(call scan_copy,$(SCAN_TOP_NETLIST),$(SCAN_TOP_DIR)/in/top.v)
	$(call scan_copy,$(SCAN_TOP_CHAINS),$(SCAN_TOP_DIR)/in/top_chains.txt)
	$(call scan_trace,$(SCAN_TOP_DIR),top)
	@{ cat $(SCAN_TOP_DIR)/chains.args; echo +margin=$(SCAN_MARGIN) $(scan_reset_arg); } > $(SCAN_TOP_DIR)/run.args
	@$(call scan_files_top,$(SCAN_TOP_DIR),$(SCAN_TOP_TB))
	$(call scan_sim,$(SCAN_TOP_DIR),scan_top_tb,run.args)
	$(call scan_verdict,$(SCAN_TOP_DIR),SCAN,SCAN (CHAIN|PHY),$$(( $$(wc -l < $(SCAN_TOP_DIR)/chains.args) + 1 )))

# ----------------------------------------------------------------------------
# Four-state reset check of the top with lane netlists
# ----------------------------------------------------------------------------

FOUR_STATE_DIR      = $(SCAN_DIR)/four_state
FOUR_STATE_TB       = $(SCAN_ROOT)/tb/four_state_tb.sv
FOUR_STATE_CONTROLS = 15

four-state-netlist: $(SCAN_VT_CELLS)
	@rm -rf $(FOUR_STATE_DIR)/in
	$(call scan_copy,$(SCAN_LANE_NETLIST),$(FOUR_STATE_DIR)/in/lane.v)
	$(call scan_copy,$(SCAN_TOP_NETLIST),$(FOUR_STATE_DIR)/in/top.v)
	@$(call scan_files_top,$(FOUR_STATE_DIR),$(FOUR_STATE_TB))
	$(call scan_sim,$(FOUR_STATE_DIR),four_state_tb,)
	$(call scan_verdict,$(FOUR_STATE_DIR),FOUR-STATE,FOUR-STATE OUTPUT,$(FOUR_STATE_CONTROLS))

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------

SCAN_FAULT_DIR      = $(SCAN_DIR)/faults
SCAN_FAULTS         = $(SCAN_ROOT)/tests/faults

# One case: $(1) name, $(2) folder of the passing run it edits, $(3) edited
# netlist (lane.v or top.v), $(4) edit reading $$in and writing $$out,
# $(5) testbench top, $(6) testbench files, $(7) plusarg file of the passing
# run or nothing, $(8) closing word, $(9) line that shows the fault, $(10)
# "trace" when the chain trace must fail too. The case passes when the run
# ends on its closing FAIL line and shows the fault. An edit that changes
# nothing, a crash or a compile error fails the case.
define scan_fault
@rm -rf $(SCAN_FAULT_DIR)/$(1) && mkdir -p $(SCAN_FAULT_DIR)/$(1)
@cp -r $(2)/in $(SCAN_FAULT_DIR)/$(1)/in
@in=$(2)/in/$(3); out=$(SCAN_FAULT_DIR)/$(1)/in/$(3); \
  { $(4); } > $(SCAN_FAULT_DIR)/$(1)/edit.txt 2>&1 || { echo "$(1): the edit failed: $$(cat $(SCAN_FAULT_DIR)/$(1)/edit.txt)"; exit 1; }; \
  if cmp -s $$in $$out; then echo "$(1): the edit changed nothing"; exit 1; fi
@if [ "$(10)" = trace ]; then \
    $(call scan_trace_command,$(SCAN_FAULT_DIR)/$(1),$(filter top.v,$(3))); \
    status=$$?; \
    if [ $$status -ne 1 ] || ! grep -q '^FAIL ' $(SCAN_FAULT_DIR)/$(1)/trace.txt; then \
      echo "$(1): NOT caught by the chain trace, exit $$status, see $(SCAN_FAULT_DIR)/$(1)/trace.txt"; exit 1; \
    fi; \
    echo "$(1): caught by the chain trace, $$(grep -m 1 '^FAIL ' $(SCAN_FAULT_DIR)/$(1)/trace.txt)"; \
  fi
@$(if $(filter scan_lane_tb,$(5)),$(call scan_files_lane,$(SCAN_FAULT_DIR)/$(1),$(6)),$(call scan_files_top,$(SCAN_FAULT_DIR)/$(1),$(6)))
@$(if $(7),{ cat $(7); echo +margin=$(SCAN_MARGIN) $(scan_reset_arg); } > $(SCAN_FAULT_DIR)/$(1)/run.args,true)
$(call scan_sim,$(SCAN_FAULT_DIR)/$(1),$(5),$(if $(7),run.args))
@log=$(SCAN_FAULT_DIR)/$(1)/sim.log; status=$$(cat $(SCAN_FAULT_DIR)/$(1)/sim.status); \
  if [ "$$status" != 0 ] && grep -q -E '^$(8) FAIL,? ' $$log && grep -q -E '$(9)' $$log; then \
    echo "$(1): caught in simulation, $$(grep -m 1 -E '$(9)' $$log | cut -c 1-140)"; \
  else \
    echo "$(1): NOT caught in simulation, exit $$status, see $$log"; exit 1; \
  fi
endef

scan-fault: scan-lane scan-top
	$(call scan_fault,lane_swap_si,$(SCAN_LANE_DIR),lane.v,$(PYTHON) $(SCAN_FAULTS)/scan_swap_si.py $$in $$out,scan_lane_tb,$(SCAN_LANE_TB),$(SCAN_LANE_DIR)/chains.args,SCAN,^SCAN CHAIN .* FAIL$$,trace)
	$(call scan_fault,top_swap_si,$(SCAN_TOP_DIR),top.v,$(PYTHON) $(SCAN_FAULTS)/scan_swap_si.py $$in $$out,scan_top_tb,$(SCAN_TOP_TB),$(SCAN_TOP_DIR)/chains.args,SCAN,^SCAN CHAIN scan_top.* FAIL$$,trace)
	$(call scan_fault,top_phy_tx_valid,$(SCAN_TOP_DIR),top.v,sed -f $(SCAN_FAULTS)/scan_phy_tx_valid.sed $$in > $$out,scan_top_tb,$(SCAN_TOP_TB),$(SCAN_TOP_DIR)/chains.args,SCAN,^SCAN PHY .* FAIL$$,)
	@rm -rf $(SCAN_FAULT_DIR)/missing_netlist
	@if $(MAKE) --no-print-directory -f $(SCAN_ROOT)/mk/scan.mk scan-lane SCAN_DIR=$(SCAN_FAULT_DIR)/missing_netlist \
	    SCAN_LANE_NETLIST=$(SCAN_FAULT_DIR)/missing_netlist/none.v SCAN_LANE_CHAINS=$(SCAN_LANE_CHAINS) \
	    > $(SCAN_FAULT_DIR)/missing_netlist.log 2>&1 || ! grep -q 'no file at' $(SCAN_FAULT_DIR)/missing_netlist.log; then \
	  echo "missing_netlist: NOT caught, see $(SCAN_FAULT_DIR)/missing_netlist.log"; exit 1; \
	fi; \
	echo "missing_netlist: caught, $$(grep -m 1 'no file at' $(SCAN_FAULT_DIR)/missing_netlist.log)"

four-state-fault: four-state-netlist
	$(call scan_fault,four_state_unreset,$(FOUR_STATE_DIR),top.v,$(PYTHON) $(SCAN_FAULTS)/four_state_unreset.py m_axis_tvalid $$in $$out,four_state_tb,$(FOUR_STATE_TB),,FOUR-STATE,^FOUR-STATE OUTPUT m_axis_tvalid .* FAIL$$,)
	$(call scan_fault,four_state_cfg_req_open,$(FOUR_STATE_DIR),top.v,sed -f $(SCAN_FAULTS)/four_state_cfg_req_open.sed $$in > $$out,four_state_tb,$(FOUR_STATE_TB),,FOUR-STATE,^FOUR-STATE OUTPUT u_phy.cfg_req .* FAIL$$,)

.PHONY: scan-lane scan-top four-state-netlist scan-fault four-state-fault
