# ============================================================================
# flat.mk  Flat timing and clock tree of the top with its lanes
# ============================================================================

FLAT_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLAT_ROOT)/tools/flat.mk

BUILD              ?= $(FLAT_ROOT)/build
FLOW_HOME          ?= /opt/orfs/flow
PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7
VT_FLAVOURS        ?= RVT LVT SLVT
FLAT_THREADS       ?= 4
FLAT_TIMER         ?= router
FLAT_SUMMARY        = $(PYTHON) $(FLAT_ROOT)/checks/flat_summary.py

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# FLAT_LEVEL=top times the top with every lane from the lane's netlist, and
# FLAT_LEVEL=lane the lane alone.
FLAT_LEVEL         ?= top
FLAT_DIR           ?= $(BUILD)/flat/$(FLAT_LEVEL)
FLAT_TOP_NETLIST   ?= $(BUILD)/top/final.v
FLAT_LANE_NETLIST  ?= $(BUILD)/lane/final.v
FLAT_TOP_PLACED    ?= $(BUILD)/top/place.odb

# Parasitics come from each level's final.spef, which serves both corners,
# or with FLAT_PARASITICS=signoff from the sign-off runs' own extraction of
# each corner. FLAT_TOP_SPEF or FLAT_LANE_SPEF, where set, names one file for
# both corners, and FLAT_TOP_SPEF=none leaves the top's wires ideal.
FLAT_PARASITICS    ?= flow
FLAT_SIGNOFF_TOP   ?= $(BUILD)/signoff/sge_top
FLAT_SIGNOFF_LANE  ?= $(BUILD)/signoff/sge_lane
FLAT_TOP_SPEF      ?=
FLAT_LANE_SPEF     ?=

# $(1) file named by hand, $(2) sign-off run, $(3) level folder, $(4) corner
flat_spef           = $(or $(1),$(if $(filter signoff,$(FLAT_PARASITICS)),$(2)/parasitics/$(4).spef,$(BUILD)/$(3)/final.spef))
flat_top_spef       = $(call flat_spef,$(FLAT_TOP_SPEF),$(FLAT_SIGNOFF_TOP),top,$(1))
flat_lane_spef      = $(call flat_spef,$(FLAT_LANE_SPEF),$(FLAT_SIGNOFF_LANE),lane,$(1))

REGFILE_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
PHY_LIB_SS         ?= $(FLAT_ROOT)/views/d2d_phy_ss.lib
PHY_LIB_FF         ?= $(FLAT_ROOT)/views/d2d_phy_ff.lib

# Functions of the mode ($(1) in flat_sdc) or of the corner ($(1) in
# flat_macro_libs)
ifeq ($(FLAT_LEVEL),lane)
flat_design         = sge_lane
flat_netlists       = $(FLAT_LANE_NETLIST)
flat_sdc            = $(FLAT_ROOT)/constraints/sge_lane$(if $(filter shift,$(1)),_shift).sdc
flat_macro_libs     = $(REGFILE_LIBS)
flat_side_clock     =
flat_phy_clock      =
else
flat_design         = sge_top
flat_netlists       = $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST)
flat_sdc            = $(FLAT_ROOT)/constraints/sge_top$(if $(filter shift,$(1)),_shift).sdc
flat_macro_libs     = $(REGFILE_LIBS) $(PHY_LIB_$(1))
flat_side_clock     = lite_clk
flat_phy_clock      = d2d_phy/clk
endif

# ----------------------------------------------------------------------------
# Clock plan
# ----------------------------------------------------------------------------

# Window of every sink's arrival at the slow corner, PHY flops included, and
# the largest global skew and path skew
CLOCK_NAME         ?= core_clk
CLOCK_WINDOW       ?= 550 600
CLOCK_SKEW_LIMIT   ?= 100

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

flat_run            = $(if $(filter sta,$(FLAT_TIMER)),$(call run_sta,$(1),$(2)),$(call run_router,$(1),$(2)))

# $(1) mode, $(2) corner, $(3) report
flat_env            = PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVOURS='$(VT_FLAVOURS)' \
                      FLAT_DESIGN=$(flat_design) FLAT_LANE_CELL=sge_lane FLAT_MODE=$(1) FLAT_CORNER=$(2) \
                      FLAT_SDC=$(call flat_sdc,$(1)) FLAT_NETLISTS='$(flat_netlists)' \
                      FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) FLAT_LANE_SPEF=$(call flat_lane_spef,$(2)) \
                      FLAT_MACRO_LIBS='$(call flat_macro_libs,$(2))' FLAT_REPORT=$(3) \
                      CLOCK_TREE_CLOCK=$(CLOCK_NAME) CLOCK_TREE_SIDE_CLOCK=$(flat_side_clock) \
                      CLOCK_TREE_PHY_CLOCK=$(flat_phy_clock) CLOCK_TREE_WINDOW='$(CLOCK_WINDOW)'

# $(1) script, $(2) mode, $(3) corner, $(4) report. A session that stops
# writes no report, and the summary then fails on the missing file, so that
# the other sessions still run.
define flat_session
@mkdir -p $(dir $(4))
@rm -f $(4)
@echo "$(notdir $(basename $(4))): $(flat_design), $(2), $(3)"
-@cd $(FLAT_ROOT) && $(call flat_env,$(2),$(3),$(4)) $(call flat_run,$(1),$(basename $(4)).log)
endef

# $(1) kind and options, $(2) reports, $(3) summary file
define flat_summary
@$(FLAT_SUMMARY) $(1) $(2) > $(3); status=$$?; cat $(3); exit $$status
endef

FLAT_MODES         := func shift
FLAT_CORNERS       := SS FF
FLAT_TIMING        := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),timing_$(mode)_$(corner).txt))
FLAT_CLOCK         := $(foreach corner,$(FLAT_CORNERS),clock_tree_$(corner).txt)
clock_options       = --skew-limit $(1) $(if $(filter lane,$(FLAT_LEVEL)),--no-window)
clock_reports       = $(addprefix $(1)/,$(FLAT_CLOCK))

$(FLAT_DIR)/%.txt: THREADS = $(FLAT_THREADS)

$(FLAT_DIR)/timing_%.txt: FORCE
	$(call flat_session,$(FLAT_ROOT)/checks/flat_timing.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)

$(FLAT_DIR)/clock_tree_%.txt: FORCE
	$(call flat_session,$(FLAT_ROOT)/checks/clock_tree.tcl,func,$*,$@)

flat-timing: $(addprefix $(FLAT_DIR)/,$(FLAT_TIMING))
	$(call flat_summary,timing,$^,$(FLAT_DIR)/timing_summary.txt)

clock-tree: $(call clock_reports,$(FLAT_DIR))
	$(call flat_summary,clock $(call clock_options,$(CLOCK_SKEW_LIMIT)),$^,$(FLAT_DIR)/clock_summary.txt)

# Slack through each group of the lane's ports, in functional mode, the
# figures that the lane's budgets are held to
FLAT_PORT_GROUPS   := $(foreach corner,$(FLAT_CORNERS),port_groups_func_$(corner).txt)

$(FLAT_DIR)/port_groups_%.txt: FORCE
	$(call flat_session,$(FLAT_ROOT)/checks/flat_port_groups.tcl,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)

flat-port-groups: $(addprefix $(FLAT_DIR)/,$(FLAT_PORT_GROUPS))
	@for report in $^; do \
	    test -f $$report || { echo "$$report: no report, see its log"; exit 1; }; \
	    echo "$$(basename $$report .txt)"; sed -n '/^== port groups/,/^== session/p' $$report | sed '1d;$$d'; \
	done

# Top wires estimated from the placed top, for a first flat run before the
# top is routed (FLAT_TOP_NETLIST=build/top/place.v and this file as
# FLAT_TOP_SPEF)
flat-estimate: THREADS = $(FLAT_THREADS)
flat-estimate:
	@mkdir -p $(BUILD)/flat
	cd $(FLAT_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVOURS='$(VT_FLAVOURS)' FLAT_PLACED=$(FLAT_TOP_PLACED) \
	    FLAT_MACRO_LIBS='$(REGFILE_LIBS) $(PHY_LIB_SS)' \
	    ESTIMATE_SPEF=$(BUILD)/flat/top_estimate.spef \
	    $(call run_router,$(FLAT_ROOT)/checks/top_estimate.tcl,$(BUILD)/flat/top_estimate.log)

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------

# Each case runs the functional sessions on a planted fault, those of timing
# at the slow corner and those of the clock tree at both:
#   clock_load     the lane's parasitics with FLAT_FAULT_LOAD_FF more at the
#                  driver of one clock net, which the summary must fail on
#                  slack or skew
#   missing_spef   no lane parasitics, which must stop the session
#   cut_clock      the level's clock port cut off from its tree (clock tree)
#   missing_clock  a clock that the constraints lack (clock tree)
#   tight_limit    the baseline's reports against a skew limit of
#                  FLAT_FAULT_SKEW_LIMIT (clock tree)
#   lost_section   the baseline's reports with the slow corner's hold paths
#                  cut out (clock tree)
# The sessions without a fault must pass first, or the cases show nothing.
# Where the level misses the skew limit, give CLOCK_SKEW_LIMIT above its
# figures on the command line, so that the cases can still be seen.
FLAT_FAULT_DIR        = $(FLAT_DIR)/faults
FLAT_FAULT_LOAD_FF   ?= 2000
FLAT_FAULT_SKEW_LIMIT ?= 10
flat_make             = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
flat_cut_netlist      = $(if $(filter lane,$(FLAT_LEVEL)),FLAT_LANE_NETLIST,FLAT_TOP_NETLIST)
# With the port cut off, the lane's session stops at its first register and
# the top's at the PHY's clock pin, which it checks first.
cut_clock_message     = $(if $(filter lane,$(FLAT_LEVEL)),reaches no register,$(CLOCK_NAME) does not reach u_phy/clk)

# $(1) case, $(2) summary kind and options, $(3) reports, $(4) line the
# summary must print, $(5) line the first session's log must hold, if any
define flat_expect
$(FLAT_SUMMARY) $(2) $(3) > $(dir $(firstword $(3)))summary.txt 2>&1; code=$$?; \
if [ $$code -eq 1 ] && grep -q '$(4)' $(dir $(firstword $(3)))summary.txt && \
   { [ -z '$(5)' ] || grep -q '$(5)' $(basename $(firstword $(3))).log; }; then \
  echo "$(1): caught, $$(grep -m 1 -A 1 '$(4)' $(dir $(firstword $(3)))summary.txt | sed 's/^ *//' | paste -s -d ' ' | cut -c 1-160)"; \
  [ -z '$(5)' ] || echo "    $$(grep -m 1 '$(5)' $(basename $(firstword $(3))).log | cut -c 1-160)"; \
else \
  echo "$(1): NOT caught, exit $$code, see $(dir $(firstword $(3)))summary.txt"; failed=1; \
fi
endef

# $(1) summary kind and options, $(2) reports
define flat_baseline
$(FLAT_SUMMARY) $(1) $(2) > $(dir $(firstword $(2)))summary.txt 2>&1 || \
  { cat $(dir $(firstword $(2)))summary.txt; echo "baseline: fails without a fault, so the cases show nothing"; exit 1; }; \
echo "baseline: passes, $$(cut -c 7-120 $(dir $(firstword $(2)))summary.txt | head -n 1)"
endef

flat-timing-fault:
	@rm -rf $(FLAT_FAULT_DIR)/timing && mkdir -p $(FLAT_FAULT_DIR)/timing
	@$(flat_make) FLAT_DIR=$(FLAT_FAULT_DIR)/timing/base $(FLAT_FAULT_DIR)/timing/base/timing_func_SS.txt
	@$(call flat_baseline,timing,$(FLAT_FAULT_DIR)/timing/base/timing_func_SS.txt)
	@$(PYTHON) $(FLAT_ROOT)/tests/faults/spef_clock_load.py --add-ff $(FLAT_FAULT_LOAD_FF) \
	    $(call flat_lane_spef,SS) $(FLAT_FAULT_DIR)/timing/clock_load.spef
	@$(flat_make) FLAT_DIR=$(FLAT_FAULT_DIR)/timing/clock_load FLAT_LANE_SPEF=$(FLAT_FAULT_DIR)/timing/clock_load.spef \
	    $(FLAT_FAULT_DIR)/timing/clock_load/timing_func_SS.txt
	@$(flat_make) FLAT_DIR=$(FLAT_FAULT_DIR)/timing/missing_spef FLAT_LANE_SPEF=$(FLAT_FAULT_DIR)/timing/missing.spef \
	    $(FLAT_FAULT_DIR)/timing/missing_spef/timing_func_SS.txt
	@failed=0; \
	$(call flat_expect,clock_load,timing,$(FLAT_FAULT_DIR)/timing/clock_load/timing_func_SS.txt,^FAIL); \
	$(call flat_expect,missing_spef,timing,$(FLAT_FAULT_DIR)/timing/missing_spef/timing_func_SS.txt,no report,lane parasitics: no file); \
	exit $$failed

clock-tree-fault: CLOCK_FAULT_DIR = $(FLAT_FAULT_DIR)/clock
clock-tree-fault: CLOCK_OPTIONS = $(call clock_options,$(CLOCK_SKEW_LIMIT))
clock-tree-fault:
	@rm -rf $(CLOCK_FAULT_DIR) && mkdir -p $(CLOCK_FAULT_DIR)
	@$(flat_make) FLAT_DIR=$(CLOCK_FAULT_DIR)/base $(call clock_reports,$(CLOCK_FAULT_DIR)/base)
	@$(call flat_baseline,clock $(CLOCK_OPTIONS),$(call clock_reports,$(CLOCK_FAULT_DIR)/base))
	@$(PYTHON) $(FLAT_ROOT)/tests/faults/spef_clock_load.py --add-ff $(FLAT_FAULT_LOAD_FF) \
	    $(call flat_lane_spef,SS) $(CLOCK_FAULT_DIR)/clock_load.spef
	@$(flat_make) FLAT_DIR=$(CLOCK_FAULT_DIR)/clock_load FLAT_LANE_SPEF=$(CLOCK_FAULT_DIR)/clock_load.spef \
	    $(call clock_reports,$(CLOCK_FAULT_DIR)/clock_load)
	@sed -f $(FLAT_ROOT)/tests/faults/netlist_cut_clock.sed $($(flat_cut_netlist)) > $(CLOCK_FAULT_DIR)/cut_clock.v
	@! cmp -s $($(flat_cut_netlist)) $(CLOCK_FAULT_DIR)/cut_clock.v || { echo "cut_clock: the edit changed nothing"; exit 1; }
	@$(flat_make) FLAT_DIR=$(CLOCK_FAULT_DIR)/cut_clock $(flat_cut_netlist)=$(CLOCK_FAULT_DIR)/cut_clock.v \
	    $(call clock_reports,$(CLOCK_FAULT_DIR)/cut_clock)
	@$(flat_make) FLAT_DIR=$(CLOCK_FAULT_DIR)/missing_clock CLOCK_NAME=missing_clk \
	    $(call clock_reports,$(CLOCK_FAULT_DIR)/missing_clock)
	@mkdir -p $(CLOCK_FAULT_DIR)/tight_limit $(CLOCK_FAULT_DIR)/lost_section
	@cp $(call clock_reports,$(CLOCK_FAULT_DIR)/base) $(CLOCK_FAULT_DIR)/tight_limit
	@cp $(call clock_reports,$(CLOCK_FAULT_DIR)/base) $(CLOCK_FAULT_DIR)/lost_section
	@sed -i '/^== paths hold/,/^== session/{/^== session/!d}' $(CLOCK_FAULT_DIR)/lost_section/clock_tree_SS.txt
	@failed=0; \
	$(call flat_expect,clock_load,clock $(CLOCK_OPTIONS),$(call clock_reports,$(CLOCK_FAULT_DIR)/clock_load),global skew); \
	$(call flat_expect,cut_clock,clock $(CLOCK_OPTIONS),$(call clock_reports,$(CLOCK_FAULT_DIR)/cut_clock),no report,$(cut_clock_message)); \
	$(call flat_expect,missing_clock,clock $(CLOCK_OPTIONS),$(call clock_reports,$(CLOCK_FAULT_DIR)/missing_clock),no report,no clock missing_clk); \
	$(call flat_expect,tight_limit,clock $(call clock_options,$(FLAT_FAULT_SKEW_LIMIT)),$(call clock_reports,$(CLOCK_FAULT_DIR)/tight_limit),path skew); \
	$(call flat_expect,lost_section,clock $(CLOCK_OPTIONS),$(call clock_reports,$(CLOCK_FAULT_DIR)/lost_section),no section); \
	exit $$failed

FORCE:

.PHONY: flat-timing clock-tree flat-port-groups flat-estimate flat-timing-fault clock-tree-fault
