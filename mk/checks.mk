# ============================================================================
# checks.mk  Floorplan and scan check, its faults, lane equivalence
# ============================================================================

CHECKS_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/equiv.mk

BUILD              ?= $(CHECKS_ROOT)/build
CHECKS_DIR          = $(BUILD)/checks
FLOW_HOME          ?= /opt/orfs/flow
PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS        ?= RVT LVT SLVT

# ----------------------------------------------------------------------------
# Kit and macro views
# ----------------------------------------------------------------------------

TECH_LEF            = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS           = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
CELL_LIBS_SLOW      = $(foreach vt,$(VT_FLAVOURS),$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                        SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
                        OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

LANE_BLACKBOXES    ?= fakeregfile_128x64 fakeregfile_64x64
LANE_MACRO_LEFS    ?= $(foreach m,$(LANE_BLACKBOXES),$(PLATFORM_DIR)/lef/$(m).lef)
LANE_MACRO_LIBS    ?= $(foreach m,$(LANE_BLACKBOXES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
TOP_MACRO_LEFS     ?= $(BUILD)/lane/sge_lane.lef $(CHECKS_ROOT)/views/d2d_phy.lef

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

# Detailed placement is the first stage with legal cells and stitched chains.
FLOORPLAN_STAGE    ?= place
FLOORPLAN_LANE_DEF ?= $(BUILD)/lane/$(FLOORPLAN_STAGE).def
FLOORPLAN_TOP_DEF  ?= $(BUILD)/top/$(FLOORPLAN_STAGE).def

floorplan_check     = $(PYTHON) $(CHECKS_ROOT)/checks/floorplan_check.py \
                      --config $(CHECKS_ROOT)/flow/floorplan.toml --tech-lef $(TECH_LEF)
floorplan_lane      = $(floorplan_check) --level lane --lef $(CELL_LEFS) $(LANE_MACRO_LEFS) --def
floorplan_top       = $(floorplan_check) --level top --lef $(CELL_LEFS) $(TOP_MACRO_LEFS) --def

# The lane is always checked, so a missing lane DEF fails.
floorplan-check:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	$(floorplan_lane) $(FLOORPLAN_LANE_DEF) > $(CHECKS_DIR)/floorplan_lane.txt 2>&1 || status=1; \
	cat $(CHECKS_DIR)/floorplan_lane.txt; \
	if [ -f $(FLOORPLAN_TOP_DEF) ]; then \
	  $(floorplan_top) $(FLOORPLAN_TOP_DEF) > $(CHECKS_DIR)/floorplan_top.txt 2>&1 || status=1; \
	  cat $(CHECKS_DIR)/floorplan_top.txt; \
	else \
	  echo "top: no placed DEF at $(FLOORPLAN_TOP_DEF), not checked"; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Fault cases of the check
# ----------------------------------------------------------------------------

FAULT_DIR           = $(CHECKS_DIR)/faults
FAULT_CASES         = $(CHECKS_ROOT)/tests/cases/floorplan_faults.txt

# $(1) level, $(2) placed DEF, $(3) check command. A case passes when its
# check passes on the DEF as placed and fails on the edited copy, or, for
# "error", when the reader stops. An edit that changes nothing fails.
define fault_cases
@if [ $(1) = top ] && [ ! -f $(2) ]; then \
  echo "$(1): no placed DEF at $(2), its cases were not run"; exit 0; \
fi; \
cases=$$(awk '!/^#/ && NF && $$2 == "$(1)" {print $$1 "=" $$3}' $(FAULT_CASES)); \
[ -n "$$cases" ] || { echo "$(1): no fault cases in $(FAULT_CASES)"; exit 1; }; \
$(3) $(2) > $(FAULT_DIR)/$(1)_placed.txt 2>&1; \
failed=0; \
for entry in $$cases; do \
  name=$${entry%%=*}; expect=$${entry#*=}; \
  copy=$(FAULT_DIR)/$(1)_$$name.def; log=$(FAULT_DIR)/$(1)_$$name.txt; \
  if ! sed -f $(CHECKS_ROOT)/tests/faults/floorplan_$$name.sed $(2) > $$copy; then \
    echo "$$name: the edit could not be applied"; failed=1; continue; \
  fi; \
  if cmp -s $(2) $$copy; then \
    echo "$$name: the edit changed nothing"; failed=1; rm -f $$copy; continue; \
  fi; \
  $(3) $$copy > $$log 2>&1; code=$$?; \
  rm -f $$copy; \
  if [ $$expect = error ]; then \
    if [ $$code -eq 2 ] && grep -q '^error:' $$log; then \
      echo "$$name ($(1)): caught, $$(grep -m 1 '^error:' $$log | cut -c 1-200)"; \
    else \
      echo "$$name ($(1)): NOT caught, exit $$code, see $$log"; failed=1; \
    fi; \
  elif ! grep -q "^PASS  $$expect " $(FAULT_DIR)/$(1)_placed.txt; then \
    echo "$$name ($(1)): $$expect does not pass on the DEF as placed, so the case shows nothing"; failed=1; \
  elif [ $$code -eq 1 ] && grep -q "^FAIL  $$expect " $$log; then \
    echo "$$name ($(1)): caught, $$expect fails: $$(grep -A 1 "^FAIL  $$expect " $$log | tail -n 1 | sed 's/^ *//')"; \
  else \
    echo "$$name ($(1)): NOT caught, exit $$code, see $$log"; failed=1; \
  fi; \
done; \
exit $$failed
endef

floorplan-check-fault:
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)
	@bad=$$(awk '!/^#/ && NF && (NF != 3 || ($$2 != "lane" && $$2 != "top"))' $(FAULT_CASES)) || exit 1; \
	if [ -n "$$bad" ]; then echo "cannot read the fault case line: $$bad"; exit 1; fi
	@$(floorplan_lane) $(FAULT_DIR)/missing.def > $(FAULT_DIR)/missing.txt 2>&1; code=$$?; \
	if [ $$code -eq 2 ]; then echo "missing_def (lane): caught, $$(head -n 1 $(FAULT_DIR)/missing.txt)"; \
	else echo "missing_def (lane): NOT caught, exit $$code"; exit 1; fi
	$(call fault_cases,lane,$(FLOORPLAN_LANE_DEF),$(floorplan_lane))
	$(call fault_cases,top,$(FLOORPLAN_TOP_DEF),$(floorplan_top))

# ----------------------------------------------------------------------------
# Lane equivalence
# ----------------------------------------------------------------------------

# The netlist of global placement with the chains stitched. The chains' own
# outputs leave both sides, and the scan enable is held low.
EQUIV_STAGE        ?= stitch
LANE_EQUIV_NETLIST ?= $(BUILD)/lane/$(EQUIV_STAGE).v
LANE_EQUIV_RTL     ?= $(shell cd $(CHECKS_ROOT) && $(PYTHON) -c 'import glob, json, os; \
                        print(" ".join(os.path.abspath(f) for p in json.load(open("designs/sge_lane.json"))["files"] \
                        for f in sorted(glob.glob(p))))')
LANE_EQUIV_DIR      = $(CHECKS_DIR)/lane_equiv

lane-equiv:
	@rm -rf $(LANE_EQUIV_DIR) && mkdir -p $(LANE_EQUIV_DIR)/in
	@$(PYTHON) $(CHECKS_ROOT)/checks/drop_ports.py --top sge_lane --port scan_out \
	    $(LANE_EQUIV_NETLIST) $(LANE_EQUIV_DIR)/in/net.v
	$(call run_equivalence,$(LANE_EQUIV_DIR),sge_lane,$(LANE_EQUIV_RTL),$(LANE_BLACKBOXES),$(CELL_LIBS_SLOW) $(LANE_MACRO_LIBS),core_clk,scan_en:0,scan_out)

.PHONY: floorplan-check floorplan-check-fault lane-equiv
