# ============================================================================
# handoff.mk  PHY view check, and its faults and the manifest's
# ============================================================================

HANDOFF_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

PYTHON             ?= python3
BUILD              ?= $(HANDOFF_ROOT)/build
HANDOFF_CHECKS_DIR  = $(BUILD)/checks/handoff

# ----------------------------------------------------------------------------
# PHY views against the PHY team's figures
# ----------------------------------------------------------------------------

PHY_VIEW_LEF       ?= $(HANDOFF_ROOT)/views/d2d_phy.lef
PHY_VIEW_SS        ?= $(HANDOFF_ROOT)/views/d2d_phy_ss.lib
PHY_VIEW_TT        ?= $(HANDOFF_ROOT)/views/d2d_phy_tt.lib
PHY_VIEW_FF        ?= $(HANDOFF_ROOT)/views/d2d_phy_ff.lib
PHY_VIEW_FLOORPLAN ?= $(HANDOFF_ROOT)/flow/floorplan.toml
PHY_VIEW_LIMITS    ?= $(HANDOFF_ROOT)/signoff/sge_top.limits.toml
PHY_VIEW_SDC       ?= $(HANDOFF_ROOT)/constraints/sge_top.sdc $(HANDOFF_ROOT)/constraints/sge_top_shift.sdc

# $(1) LEF, $(2) slow view, $(3) fast view, $(4) floorplan settings, $(5) limits,
# $(6) constraints as --sdc options, the given ones where empty
phy_views = $(PYTHON) $(HANDOFF_ROOT)/checks/phy_views.py --lef $(1) --lib-ss $(2) --lib-tt $(PHY_VIEW_TT) \
            --lib-ff $(3) --floorplan $(4) --limits $(5) $(or $(6),$(foreach sdc,$(PHY_VIEW_SDC),--sdc $(sdc)))
phy_views_given = $(call phy_views,$(PHY_VIEW_LEF),$(PHY_VIEW_SS),$(PHY_VIEW_FF),$(PHY_VIEW_FLOORPLAN),$(PHY_VIEW_LIMITS))

.PHONY: phy-views phy-views-fault handoff-fault

phy-views:
	@mkdir -p $(HANDOFF_CHECKS_DIR)
	@$(phy_views_given) > $(HANDOFF_CHECKS_DIR)/phy_views.txt 2>&1; status=$$?; \
	cat $(HANDOFF_CHECKS_DIR)/phy_views.txt; exit $$status

# ----------------------------------------------------------------------------
# Fault cases
# ----------------------------------------------------------------------------

# expect NAME WANT COMMAND..., where WANT is the check that must fail, or
# 'error' for a reader or a copy that must stop, or 'pass' for a base case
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

# Each case edits one copy of the views or settings and runs the check on
# it with the rest as given.
phy-views-fault:
	@rm -rf $(HANDOFF_CHECKS_DIR)/phy && mkdir -p $(HANDOFF_CHECKS_DIR)/phy
	@$(handoff_expect); dir=$(HANDOFF_CHECKS_DIR)/phy; \
	lef=$(PHY_VIEW_LEF); ss=$(PHY_VIEW_SS); ff=$(PHY_VIEW_FF); plan=$(PHY_VIEW_FLOORPLAN); limits=$(PHY_VIEW_LIMITS); \
	expect base pass $(call phy_views,$$lef,$$ss,$$ff,$$plan,$$limits); \
	\
	sed 's/"300.0, 300.0", "300.0, 300.0"/"250.0, 250.0", "250.0, 250.0"/' $$ss > $$dir/setup.lib; \
	planted $$ss $$dir/setup.lib setup_250 && expect setup_250 tx_setup $(call phy_views,$$lef,$$dir/setup.lib,$$ff,$$plan,$$limits); \
	sed 's/"166.2, 166.2"/"400.0, 400.0"/' $$ff > $$dir/late.lib; \
	planted $$ff $$dir/late.lib receive_late_ff && expect receive_late_ff rx_valid $(call phy_views,$$lef,$$ss,$$dir/late.lib,$$plan,$$limits); \
	sdc=$(firstword $(PHY_VIEW_SDC)); sed 's/-early 0.48 \[get_lib_cells/-early 0.60 [get_lib_cells/' $$sdc > $$dir/early.sdc; \
	planted $$sdc $$dir/early.sdc early_derate_060 && expect early_derate_060 rx_early $(call phy_views,$$lef,$$ss,$$ff,$$plan,$$limits,--sdc $$dir/early.sdc); \
	sed '/^  OBS/,/^  END/{/LAYER M7 ;/,+1d}' $$lef > $$dir/open.lef; \
	planted $$lef $$dir/open.lef m7_open && expect m7_open blocked $(call phy_views,$$dir/open.lef,$$ss,$$ff,$$plan,$$limits); \
	sed 's/^keepout_um *= *5.0/keepout_um        = 4.0/' $$plan > $$dir/keepout.toml; \
	planted $$plan $$dir/keepout.toml keepout_4 && expect keepout_4 keepout $(call phy_views,$$lef,$$ss,$$ff,$$dir/keepout.toml,$$limits); \
	sed 's/^bump_origin_um *= *\[22.5, 28.5\]/bump_origin_um    = [22.5, 18.5]/' $$plan > $$dir/bumps.toml; \
	planted $$plan $$dir/bumps.toml bump_row_in_keepout && expect bump_row_in_keepout bumps $(call phy_views,$$lef,$$ss,$$ff,$$dir/bumps.toml,$$limits); \
	sed 's/d2d_phy = 84.0/d2d_phy = 42.0/' $$limits > $$dir/limits.toml; \
	planted $$limits $$dir/limits.toml current_half && expect current_half current $(call phy_views,$$lef,$$ss,$$ff,$$plan,$$dir/limits.toml); \
	head -n 200 $$ss > $$dir/short.lib; \
	expect truncated_lib error $(call phy_views,$$lef,$$dir/short.lib,$$ff,$$plan,$$limits); \
	exit $$failed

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
