# ============================================================================
# figures.mk  Vt, area and pin drop figures
# ============================================================================

FIGURES_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

PYTHON             ?= python3
BUILD              ?= $(FIGURES_ROOT)/build
FLOW_HOME          ?= /opt/orfs/flow
FIGURES_KIT        ?= $(FLOW_HOME)/platforms/asap7/lef
FIGURES_DIR         = $(BUILD)/figures

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FIGURES_CELL_LEFS  ?= $(foreach vt,R L SL,$(FIGURES_KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FIGURES_RAM_LEFS   ?= $(FIGURES_KIT)/fakeregfile_128x64.lef $(FIGURES_KIT)/fakeregfile_64x64.lef
FIGURES_LANE_LEF   ?= $(BUILD)/lane/sge_lane.lef
FIGURES_PHY_LEF    ?= $(FIGURES_ROOT)/views/d2d_phy.lef

FIGURES_LANE_DEF   ?= $(BUILD)/lane/final.def
FIGURES_TOP_DEF    ?= $(BUILD)/top/final.def

# Voltage tables of a sign-off run, and the layout that the run analysed.
# In the lane, a register file stands in for the PHY.
FIGURES_LANE_RUN   ?= $(BUILD)/signoff/sge_lane
FIGURES_LANE_IR    ?= $(FIGURES_LANE_RUN)/ir
FIGURES_LANE_DROP  ?= $(FIGURES_LANE_RUN)/layout/final.def
FIGURES_LANE_PINS  ?= u_table/u_dest_ram.u_macro
FIGURES_TOP_RUN    ?= $(BUILD)/signoff/sge_top
FIGURES_TOP_IR     ?= $(FIGURES_TOP_RUN)/ir
FIGURES_TOP_DROP   ?= $(FIGURES_TOP_RUN)/layout/final.def
FIGURES_TOP_PINS   ?= u_phy


figures             = $(PYTHON) $(FIGURES_ROOT)/checks/figures.py
figures_lane_lefs   = $(FIGURES_CELL_LEFS) $(FIGURES_RAM_LEFS)
figures_top_lefs    = $(FIGURES_CELL_LEFS) $(FIGURES_RAM_LEFS) $(FIGURES_LANE_LEF) $(FIGURES_PHY_LEF)

figure_slvt_lane    = $(figures) slvt --level lane --lef $(figures_lane_lefs) --def
figure_area_lane    = $(figures) area --level lane --lef $(figures_lane_lefs) --def
figure_slvt_top     = $(figures) slvt --level top --lef $(figures_top_lefs) --lane-def $(FIGURES_LANE_DEF) --def
figure_area_top     = $(figures) area --level top --lef $(figures_top_lefs) --def

# $(1) folder of the voltage tables, $(2) layout, $(3) instance, $(4) LEFs
figure_pin_drop     = $(figures) pin-drop --instance '$(3)' --lef $(4) --def $(2) \
                      --vdd-table $(1)/VDD.voltage.csv --vss-table $(1)/VSS.voltage.csv

# $(1) top's voltage tables, $(2) lane's, $(3) top's layout
figure_lane_sum     = $(figures) lane-sum --def $(3) --top-vdd-table $(1)/VDD.voltage.csv \
                      --top-vss-table $(1)/VSS.voltage.csv --lane-vdd-table $(2)/VDD.voltage.csv \
                      --lane-vss-table $(2)/VSS.voltage.csv

# $(1) record name, $(2) command. Every step runs, and the recipe fails at
# its end if one of them failed.
define figure_step
$(2) > $(FIGURES_DIR)/$(1).txt 2>&1 || status=1; cat $(FIGURES_DIR)/$(1).txt;
endef

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

.PHONY: figures-lane figures-top figures-fault

figures-lane:
	@mkdir -p $(FIGURES_DIR)
	@status=0; \
	$(call figure_step,slvt_lane,$(figure_slvt_lane) $(FIGURES_LANE_DEF)) \
	$(call figure_step,area_lane,$(figure_area_lane) $(FIGURES_LANE_DEF)) \
	$(call figure_step,pin_drop_lane,$(call figure_pin_drop,$(FIGURES_LANE_IR),$(FIGURES_LANE_DROP),$(FIGURES_LANE_PINS),$(FIGURES_RAM_LEFS))) \
	exit $$status

figures-top:
	@mkdir -p $(FIGURES_DIR)
	@status=0; \
	$(call figure_step,slvt_top,$(figure_slvt_top) $(FIGURES_TOP_DEF)) \
	$(call figure_step,area_top,$(figure_area_top) $(FIGURES_TOP_DEF)) \
	$(call figure_step,pin_drop_top,$(call figure_pin_drop,$(FIGURES_TOP_IR),$(FIGURES_TOP_DROP),$(FIGURES_TOP_PINS),$(FIGURES_PHY_LEF))) \
	$(call figure_step,lane_sum,$(call figure_lane_sum,$(FIGURES_TOP_IR),$(FIGURES_LANE_IR),$(FIGURES_TOP_DROP))) \
	exit $$status

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------

# Each check must pass on its input as given and fail on a planted copy,
# either on the named figure or, for a broken file, with an error.
FIGURES_FAULT_DIR   = $(FIGURES_DIR)/faults
FIGURES_FAULT_TOP  ?= $(BUILD)/top/place.def
figure_drop_fault   = $(call figure_pin_drop,$$dir/ir,$(FIGURES_LANE_DROP),$(FIGURES_LANE_PINS),$(FIGURES_RAM_LEFS))
figure_sum_fault    = $(call figure_lane_sum,$$dir/top_ir,$(FIGURES_LANE_IR),$(FIGURES_TOP_DROP))

# expect NAME PATTERN COMMAND..., where PATTERN is a figure name, or
# 'error' for a reader that must stop, or 'pass' for a base case
define figures_expect
expect() { \
  name=$$1; want=$$2; shift 2; log=$(FIGURES_FAULT_DIR)/$$name.txt; \
  "$$@" > $$log 2>&1; code=$$?; \
  if [ $$want = pass ]; then \
    if [ $$code -eq 0 ]; then echo "$$name: passes as given"; \
    else echo "$$name: fails as given, so its cases show nothing, see $$log"; failed=1; fi; \
  elif [ $$want = error ]; then \
    if [ $$code -eq 1 ] && grep -q '^error:' $$log; then echo "$$name: caught, $$(grep -m 1 '^error:' $$log | cut -c 1-160)"; \
    else echo "$$name: NOT caught, exit $$code, see $$log"; failed=1; fi; \
  elif [ $$code -eq 1 ] && grep -q "^FAIL  $$want " $$log; then \
    echo "$$name: caught, $$(grep -m 1 "^FAIL  $$want " $$log | cut -c 1-160)"; \
  else echo "$$name: NOT caught, exit $$code, see $$log"; failed=1; fi; \
}; \
planted() { \
  if [ ! -s $$2 ] || cmp -s $$1 $$2; then echo "$$3: the plant changed nothing"; failed=1; return 1; fi; \
}; \
failed=0
endef

figures-fault:
	@rm -rf $(FIGURES_FAULT_DIR) && mkdir -p $(FIGURES_FAULT_DIR)
	@$(figures_expect); \
	dir=$(FIGURES_FAULT_DIR); lane=$(FIGURES_LANE_DEF); top=$(FIGURES_FAULT_TOP); ir=$(FIGURES_LANE_IR); \
	for input in $$lane $$top $(FIGURES_LANE_DROP) $$ir/VDD.voltage.csv $$ir/VSS.voltage.csv \
	             $(FIGURES_TOP_DROP) $(FIGURES_TOP_IR)/VDD.voltage.csv $(FIGURES_TOP_IR)/VSS.voltage.csv; do \
	  [ -f $$input ] || { echo "no input $$input, the fault cases were not run"; exit 1; }; \
	done; \
	\
	expect slvt_base pass $(figure_slvt_lane) $$lane; \
	awk '/^COMPONENTS/ { c = 1 } /^END COMPONENTS/ { c = 0 } \
	     c && $$1 == "-" && $$3 ~ /_ASAP7_75t_[RL]$$/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ && ++n % 3 == 0 \
	       { sub(/_ASAP7_75t_[RL] /, "_ASAP7_75t_SL ") } 1' $$lane > $$dir/slvt.def; \
	planted $$lane $$dir/slvt.def slvt_third && expect slvt_third slvt-lane $(figure_slvt_lane) $$dir/slvt.def; \
	rm -f $$dir/slvt.def; \
	expect slvt_no_def error $(figure_slvt_lane) $$dir/missing.def; \
	\
	expect area_base pass $(figure_area_lane) $$lane; \
	awk '$$1 == "DIEAREA" { half = $$8 / 2 } $$1 == "ROW" && $$5 >= half { next } 1' $$lane > $$dir/rows.def; \
	planted $$lane $$dir/rows.def area_half_rows && expect area_half_rows utilization-lane $(figure_area_lane) $$dir/rows.def; \
	rm -f $$dir/rows.def; \
	awk '$$1 == "DIEAREA" { high = $$8 } $$1 == "ROW" { print; $$2 = $$2 "_copy"; $$5 += high } 1' $$lane > $$dir/rows.def; \
	planted $$lane $$dir/rows.def area_double_rows && expect area_double_rows utilization-lane $(figure_area_lane) $$dir/rows.def; \
	rm -f $$dir/rows.def; \
	head -c $$(( $$(stat -c %s $$lane) / 2 )) $$lane > $$dir/cut.def; \
	expect area_cut_def error $(figure_area_lane) $$dir/cut.def; \
	rm -f $$dir/cut.def; \
	\
	expect channel_base pass $(figure_area_top) $$top; \
	awk 'NR == FNR { if ($$3 == "sge_lane" && (low == "" || $$8 < low)) low = $$8; next } \
	     $$3 == "sge_lane" && $$8 > low { $$8 += 7000 } 1' $$top $$top > $$dir/lanes.def; \
	planted $$top $$dir/lanes.def channel_wide && expect channel_wide channels $(figure_area_top) $$dir/lanes.def; \
	rm -f $$dir/lanes.def; \
	\
	mkdir -p $$dir/ir; cp $$ir/VDD.voltage.csv $$ir/VSS.voltage.csv $$dir/ir/; \
	expect drop_base pass $(figure_drop_fault); \
	awk -F , -v OFS=, -v name='$(FIGURES_LANE_PINS)' '$$1 == name { $$6 = 0.679 } 1' \
	    $$ir/VDD.voltage.csv > $$dir/ir/VDD.voltage.csv; \
	planted $$ir/VDD.voltage.csv $$dir/ir/VDD.voltage.csv drop_3pct && expect drop_3pct pin-drop-VDD $(figure_drop_fault); \
	awk -F , -v name='$(FIGURES_LANE_PINS)' '$$1 != name' $$ir/VDD.voltage.csv > $$dir/ir/VDD.voltage.csv; \
	planted $$ir/VDD.voltage.csv $$dir/ir/VDD.voltage.csv drop_no_rows && expect drop_no_rows pin-drop-VDD $(figure_drop_fault); \
	{ head -n 1000 $$ir/VDD.voltage.csv; printf '%s\n' 'FILLER_0_1,VDD,M1,0.5940,0.2700'; } > $$dir/ir/VDD.voltage.csv; \
	expect drop_short_row error $(figure_drop_fault); \
	rm -f $$dir/ir/VDD.voltage.csv; \
	expect drop_no_table error $(figure_drop_fault); \
	rm -rf $$dir/ir; \
	\
	mkdir -p $$dir/top_ir; cp $(FIGURES_TOP_IR)/VDD.voltage.csv $(FIGURES_TOP_IR)/VSS.voltage.csv $$dir/top_ir/; \
	expect sum_base pass $(figure_sum_fault); \
	awk -F , -v OFS=, '$$1 ~ /g_lane.*3.*u_lane/ { $$6 = 0.679 } 1' \
	    $(FIGURES_TOP_IR)/VDD.voltage.csv > $$dir/top_ir/VDD.voltage.csv; \
	planted $(FIGURES_TOP_IR)/VDD.voltage.csv $$dir/top_ir/VDD.voltage.csv sum_3pct && expect sum_3pct lane-sum-VDD $(figure_sum_fault); \
	awk -F , '$$1 !~ /g_lane.*3.*u_lane/' $(FIGURES_TOP_IR)/VDD.voltage.csv > $$dir/top_ir/VDD.voltage.csv; \
	planted $(FIGURES_TOP_IR)/VDD.voltage.csv $$dir/top_ir/VDD.voltage.csv sum_no_rows && expect sum_no_rows lane-sum-VDD $(figure_sum_fault); \
	rm -f $$dir/top_ir/VSS.voltage.csv; \
	expect sum_no_table error $(figure_sum_fault); \
	rm -rf $$dir/top_ir; \
	\
	exit $$failed
