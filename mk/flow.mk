# ============================================================================
# flow.mk  Synthesis to detailed placement of the lane and the top
# ============================================================================

FLOW_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_ROOT)/tools/tools.mk

FLOW_DIR       := $(FLOW_ROOT)/flow
BUILD          := $(FLOW_ROOT)/build
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
NLDM           := $(PLATFORM_DIR)/lib/NLDM
FLOORPLAN      := $(FLOW_DIR)/floorplan.toml

# ----------------------------------------------------------------------------
# Kit settings, common to both levels
# ----------------------------------------------------------------------------

# Synthesis prices the leakage of SLVT, so it lands mostly on late paths, and
# every stage check holds it to 25 % of the cells.
VT_FLAVOURS    := RVT LVT SLVT

# The thin cells crowd the pins. The sequential cells named here have no scan
# twin (DFFHQx4 has only Q), and scan flops come from the swap.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*

SYNTH_EFFORT   ?= medium
SDC_HELPER_DIR ?= /opt/signoff

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------

json_list  = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)
json_files = $(patsubst $(FLOW_ROOT)/%,%,$(foreach pattern,$(call json_list,$(1),$(2)),$(sort $(wildcard $(FLOW_ROOT)/$(pattern)))))

LANE_TOP           := sge_lane
LANE_JSON          := designs/sge_lane.json
LANE_SDC           := constraints/sge_lane.sdc
LANE_FILES         := $(call json_files,$(FLOW_ROOT)/$(LANE_JSON),files)
LANE_INCLUDES      := $(call json_list,$(FLOW_ROOT)/$(LANE_JSON),inc)
LANE_UNITS          = $(filter-out $(LANE_TOP),$(basename $(notdir $(filter rtl/lane/%,$(LANE_FILES)))))
LANE_BLACKBOXES    := fakeregfile_128x64 fakeregfile_64x64
LANE_MACRO_LEFS    := $(foreach m,$(LANE_BLACKBOXES),$(PLATFORM_DIR)/lef/$(m).lef)
LANE_MACRO_LIBS    := $(foreach m,$(LANE_BLACKBOXES),$(NLDM)/$(m).lib)
LANE_PLACE_DENSITY ?= 0.60

TOP_TOP            := sge_top
TOP_JSON           := design.json
TOP_SDC            := constraints/sge_top.sdc
TOP_FILES          := $(call json_files,$(FLOW_ROOT)/$(TOP_JSON),files)
TOP_INCLUDES       := $(call json_list,$(FLOW_ROOT)/$(TOP_JSON),inc)
TOP_UNITS           = $(filter-out $(TOP_TOP) $(TOP_BLACKBOXES),$(basename $(notdir $(filter-out rtl/lane/% rtl/lib/%,$(filter rtl/%,$(TOP_FILES))))))
TOP_BLACKBOXES     := $(LANE_TOP) d2d_phy
LANE_HANDOFF       := $(BUILD)/lane
PHY_LEF            ?= views/d2d_phy.lef
PHY_LIB_SLOW       ?= views/d2d_phy_ss.lib
PHY_LIB_FAST       ?= views/d2d_phy_ff.lib
TOP_MACRO_LEFS      = $(LANE_HANDOFF)/$(LANE_TOP).lef $(FLOW_ROOT)/$(PHY_LEF)
TOP_MACRO_LIBS      = $(LANE_HANDOFF)/$(LANE_TOP)_SS.lib $(FLOW_ROOT)/$(PHY_LIB_SLOW)
TOP_MACRO_LIBS_FAST = $(LANE_HANDOFF)/$(LANE_TOP)_FF.lib $(FLOW_ROOT)/$(PHY_LIB_FAST)
TOP_PLACE_DENSITY  ?= 0.55

# ----------------------------------------------------------------------------
# Stage hashes
# ----------------------------------------------------------------------------

# A stage whose script fails after it saved its database must run again.
.DELETE_ON_ERROR:

# A stage reruns when the hash of its inputs and settings changes, never on
# file dates alone: the hash file is rewritten only when its content moves.
# Paths are hashed from the checkout's root, so another checkout reuses them.
define update_hash
@mkdir -p $(dir $(1))
@cd $(FLOW_ROOT) && { sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(2)) && echo '$(3)'; } > $(1).new || { rm -f $(1).new; exit 1; }
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

FLOW_COMMON    := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/check.tcl $(FLOW_DIR)/reports.tcl $(FLOORPLAN) \
                  $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/router_setup.tcl
KIT_SETTINGS   := $(TOOL_VERSIONS) | $(PLATFORM_DIR) | $(VT_FLAVOURS) | $(DONT_USE)

lane_settings   = $(KIT_SETTINGS) | $(LANE_PLACE_DENSITY)
top_settings    = $(KIT_SETTINGS) | $(TOP_PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Environment of each level's router stages
# ----------------------------------------------------------------------------

# The constraints leave the scan enable free under SGE_SCAN_FREE, so that the
# router also repairs the shift paths, and drop the clock's driver under
# SGE_VIEWS for the timing views.
kit_env = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) \
          VT_FLAVOURS='$(VT_FLAVOURS)' DONT_USE='$(DONT_USE)' SGE_SCAN_FREE=1

lane_env = $(kit_env) FLOW_LEVEL=lane FLOW_TOP=$(LANE_TOP) FLOW_SDC=$(LANE_SDC) \
           FLOW_OUT=$(BUILD)/lane FLOW_GEOMETRY=$(BUILD)/lane/floorplan/geometry.tcl \
           FLOW_PINS=$(BUILD)/lane/floorplan/pins.tcl PLACE_DENSITY=$(LANE_PLACE_DENSITY) \
           MACRO_LEFS='$(LANE_MACRO_LEFS)' MACRO_LIBS='$(LANE_MACRO_LIBS)' \
           MACRO_LIBS_FAST='$(LANE_MACRO_LIBS)'

top_env  = $(kit_env) FLOW_LEVEL=top FLOW_TOP=$(TOP_TOP) FLOW_SDC=$(TOP_SDC) \
           FLOW_OUT=$(BUILD)/top FLOW_GEOMETRY=$(BUILD)/top/floorplan/geometry.tcl \
           FLOW_PINS=$(BUILD)/top/floorplan/pins.tcl PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
           MACRO_LEFS='$(TOP_MACRO_LEFS)' MACRO_LIBS='$(TOP_MACRO_LIBS)' \
           MACRO_LIBS_FAST='$(TOP_MACRO_LIBS_FAST)'

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) level, $(2) top module, $(3) JSON, $(4) SDC, $(5) files, $(6) includes,
# $(7) units kept, $(8) black boxes, $(9) macro timing views
define synthesis_stage
$(BUILD)/$(1)/.hash/synth: $(9) FORCE
	$$(call update_hash,$$@,$(3) $(4) $(5) $(9) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(KIT_SETTINGS) | $(SYNTH_EFFORT) | $(7) | $(8))

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/.hash/synth
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "$(1): synthesis"
	@cd $(FLOW_ROOT) && THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VT_FLAVOURS='$(VT_FLAVOURS)' \
	    DONT_USE='$(DONT_USE)' SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    SYNTH_TOP=$(2) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_SDC=$(4) SYNTH_FILES='$(5)' \
	    SYNTH_INCLUDES='$(6)' SYNTH_KEEP_MODULES='$(7)' SYNTH_BLACKBOXES='$(8)' \
	    SYNTH_MACRO_LIBS='$(9)' \
	    $$(call run_synthesis,$(BUILD)/$(1)/synth/synth.log)
	@cat $(BUILD)/$(1)/synth/results.txt

$(1)-synth: $(BUILD)/$(1)/synth/synth.v
endef

$(eval $(call synthesis_stage,lane,$(LANE_TOP),$(LANE_JSON),$(LANE_SDC),$(LANE_FILES),$(LANE_INCLUDES),$(LANE_UNITS),$(LANE_BLACKBOXES),$(LANE_MACRO_LIBS)))
$(eval $(call synthesis_stage,top,$(TOP_TOP),$(TOP_JSON),$(TOP_SDC),$(TOP_FILES),$(TOP_INCLUDES),$(TOP_UNITS),$(TOP_BLACKBOXES),$(TOP_MACRO_LIBS)))

# ----------------------------------------------------------------------------
# Floorplan: outline, macros and pins from Python, then the router
# ----------------------------------------------------------------------------

# $(1) level, $(2) top module, $(3) macro LEFs, $(4) extra floorplan.py words
define floorplan_stage
$(BUILD)/$(1)/.hash/floorplan: $(BUILD)/$(1)/synth/synth.v FORCE
	$$(call update_hash,$$@,$(BUILD)/$(1)/synth/synth.v $(3) $(FLOW_COMMON) $(FLOW_DIR)/floorplan.tcl \
	    $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/pins.py $$($(1)_sdc),$$($(1)_settings))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/.hash/floorplan
	@mkdir -p $(BUILD)/$(1)/floorplan $(BUILD)/$(1)/logs
	@echo "$(1): floorplan"
	@cd $(FLOW_ROOT) && $(PYTHON) $(FLOW_DIR)/floorplan.py --level $(1) --config $(FLOORPLAN) \
	    --lef $(3) --synth-area $$$$(awk '/^area /{print $$$$2}' $(BUILD)/$(1)/synth/results.txt) \
	    --out $(BUILD)/$(1)/floorplan/geometry.tcl --report $(BUILD)/$(1)/floorplan/outline.txt $(4)
	@cd $(FLOW_ROOT) && $(PYTHON) $(FLOW_DIR)/pins.py --level $(1) --config $(FLOORPLAN) --lef $(3) \
	    --netlist $(BUILD)/$(1)/synth/synth.v --top $(2) --out $(BUILD)/$(1)/floorplan/pins.tcl
	@cd $(FLOW_ROOT) && $$($(1)_env) FLOW_INPUT=$(BUILD)/$(1)/synth/synth.v \
	    $$(call run_router,$(FLOW_DIR)/floorplan.tcl,$(BUILD)/$(1)/logs/floorplan.log)

$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
endef

lane_sdc = $(LANE_SDC)
top_sdc  = $(TOP_SDC)

$(eval $(call floorplan_stage,lane,$(LANE_TOP),$(LANE_MACRO_LEFS),))
$(eval $(call floorplan_stage,top,$(TOP_TOP),$(TOP_MACRO_LEFS),--sources $(BUILD)/top/floorplan/power_sources.toml --sources-edge $(BUILD)/top/floorplan/power_sources_edge.toml))

# ----------------------------------------------------------------------------
# Router stages after the floorplan
# ----------------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) script, $(4) input stage, $(5) more environment
define router_stage
$(BUILD)/$(1)/.hash/$(2): $(BUILD)/$(1)/$(4).odb FORCE
	$$(call update_hash,$$@,$(BUILD)/$(1)/$(4).odb $(BUILD)/$(1)/floorplan/geometry.tcl \
	    $(BUILD)/$(1)/floorplan/pins.tcl $(FLOW_DIR)/$(3) \
	    $(FLOW_COMMON) $$($(1)_sdc) $$(MACRO_VIEWS_$(1)),$$($(1)_settings)$(if $(5), | $(5)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/.hash/$(2)
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@cd $(FLOW_ROOT) && $$($(1)_env) $(5) FLOW_INPUT=$(BUILD)/$(1)/$(4).odb \
	    $$(call run_router,$(FLOW_DIR)/$(3),$(BUILD)/$(1)/logs/$(2).log)

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

MACRO_VIEWS_lane = $(LANE_MACRO_LEFS) $(LANE_MACRO_LIBS)
MACRO_VIEWS_top  = $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)

STAGES := swap:scan_swap.tcl:floorplan pdn:pdn.tcl:swap gplace:place_global.tcl:pdn \
          stitch:scan_stitch.tcl:gplace place:place_detail.tcl:stitch

$(foreach level,lane top,$(foreach s,$(STAGES),$(eval $(call router_stage,$(level),$(word 1,$(subst :, ,$(s))),$(word 2,$(subst :, ,$(s))),$(word 3,$(subst :, ,$(s)))))))

# From the clock tree on, the slow and the fast corner are timed together.
TIMING_CORNERS := SS FF
# The top's routed design gets two scripted stages before its final
# extraction: a change stage (lane clock pins aligned, setup margin restored)
# and the PHY's supply pins joined to the mesh on M8 and M9.
ROUTE_STAGES_lane := cts:cts.tcl:place groute:route_global.tcl:cts route:route_detail.tcl:groute \
                     final:final.tcl:route
ROUTE_STAGES_top  := cts:cts.tcl:place groute:route_global.tcl:cts route:route_detail.tcl:groute \
                     eco:eco.tcl:route feed:feed.tcl:eco final:final.tcl:feed

$(foreach level,lane top,$(foreach s,$(ROUTE_STAGES_$(level)),$(eval $(call router_stage,$(level),$(word 1,$(subst :, ,$(s))),$(word 2,$(subst :, ,$(s))),$(word 3,$(subst :, ,$(s))),FLOW_CORNERS="$(TIMING_CORNERS)"))))

# ----------------------------------------------------------------------------
# Layout from the routed database
# ----------------------------------------------------------------------------

# The kit's cell layouts are merged into the routed DEF. The register files
# ship no layout and stay empty cells, which sign-off takes as black boxes.
GDS_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
CELL_GDS        := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)
LAYOUT_TECH     := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fakeregfile_.*

# The PHY is a black box whose layout comes with the die.
# $(1) level, $(2) top module, $(3) macro LEFs, $(4) layouts of hardened
# blocks, $(5) cells that may stay empty
define gds_stage
$(BUILD)/$(1)/.hash/gds: $(BUILD)/$(1)/final.odb $(4) FORCE
	$$(call update_hash,$$@,$(BUILD)/$(1)/final.def $(FLOW_DIR)/gds.py $(CELL_GDS) $(LAYOUT_TECH) \
	    $(3) $(4),$(5))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/.hash/gds
	@echo "$(1): GDS"
	@cd $(FLOW_ROOT) && $$(call run_stream,$(FLOW_DIR)/gds.py,-rd def_file=$(BUILD)/$(1)/final.def \
	    -rd gds_out=$$@ -rd top=$(2) -rd technology=$(LAYOUT_TECH) \
	    -rd lef_files="$(GDS_LEFS) $(3)" -rd cell_gds="$(CELL_GDS)" -rd block_gds="$(4)" \
	    -rd allow_empty="$(5)",$(BUILD)/$(1)/logs/gds.log)
	@test -s $$@ || { echo "$(1): no GDS written, see $(BUILD)/$(1)/logs/gds.log"; exit 1; }

$(1)-gds: $(BUILD)/$(1)/final.gds
endef

$(eval $(call gds_stage,lane,$(LANE_TOP),$(LANE_MACRO_LEFS),,$(GDS_ALLOW_EMPTY)))
$(eval $(call gds_stage,top,$(TOP_TOP),$(TOP_MACRO_LEFS),$(BUILD)/lane/final.gds,$(GDS_ALLOW_EMPTY)|d2d_phy))

# ----------------------------------------------------------------------------
# Abstract and timing views from the routed database
# ----------------------------------------------------------------------------

# One session per corner, so that each view keeps its own delays. The top's
# sign-off also reads a typical view of the lane.
VIEW_CORNERS_lane := SS TT FF
VIEW_CORNERS_top  := SS FF

# Edge at the clock ports, as port and ps, by corner. The top's leaf buffers
# reach the lane's clock pin with a 26 ps edge at SS (run T9). With an ideal
# edge the view's insertion came out 20 ps short of the lane's in flat timing,
# and the top's tree, balanced to the view, left the lanes late (run T11). The
# transition adds no delay of a driver.
VIEW_CLOCK_EDGES_lane_SS := core_clk 26
VIEW_CLOCK_EDGES_lane_TT := core_clk 18
VIEW_CLOCK_EDGES_lane_FF := core_clk 13

# The die's clock grid sets the edge at the top's clock ports. The block has
# no figure for it, so the top's views take an ideal edge unless these name
# ports and edges in the lane's form.
VIEW_CLOCK_EDGES_top_SS  ?=
VIEW_CLOCK_EDGES_top_FF  ?=

# The views stage also records the fast macro views, which its FF session
# reads, so that the top's hand-off can check the lane's fast view too.
VIEW_FAST_LIBS_top := $(TOP_MACRO_LIBS_FAST)

view_edges    = $(foreach corner,$(VIEW_CORNERS_$(1)),VIEW_CLOCK_EDGES_$(corner)='$(VIEW_CLOCK_EDGES_$(1)_$(corner))')
view_settings = $(foreach corner,$(VIEW_CORNERS_$(1)),| $(corner) $(or $(VIEW_CLOCK_EDGES_$(1)_$(corner)),ideal))

# $(1) level, $(2) top module
define views_stage
$(BUILD)/$(1)/.hash/views: $(BUILD)/$(1)/final.odb FORCE
	$$(call update_hash,$$@,$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(FLOW_DIR)/views.tcl \
	    $(FLOW_COMMON) $$($(1)_sdc) $$(MACRO_VIEWS_$(1)) $$(VIEW_FAST_LIBS_$(1)),$$($(1)_settings) $$(call view_settings,$(1)))

$(BUILD)/$(1)/$(2).lef: $(BUILD)/$(1)/.hash/views
	@echo "$(1): routed views"
	@cd $(FLOW_ROOT) && for corner in $(VIEW_CORNERS_$(1)); do \
	    $$($(1)_env) FLOW_INPUT=$(BUILD)/$(1)/final.v FLOW_SPEF=$(BUILD)/$(1)/final.spef \
	    FLOW_VIEWS=$(BUILD)/$(1) SGE_VIEWS=1 FLOW_CORNER=$$$$corner FLOW_VIEW_PART=timing $$(call view_edges,$(1)) \
	    $$(call run_views,$(FLOW_DIR)/views.tcl,$(BUILD)/$(1)/logs/views_$$$$corner.log) || exit 1; \
	done; \
	$$($(1)_env) FLOW_INPUT=$(BUILD)/$(1)/final.def FLOW_VIEWS=$(BUILD)/$(1) SGE_VIEWS=1 FLOW_CORNER=SS \
	FLOW_VIEW_PART=abstract $$(call run_views,$(FLOW_DIR)/views.tcl,$(BUILD)/$(1)/logs/views_abstract.log)

$(foreach corner,$(VIEW_CORNERS_$(1)),$(BUILD)/$(1)/$(2)_$(corner).lib): $(BUILD)/$(1)/$(2).lef

$(1)-views: $(BUILD)/$(1)/$(2).lef
endef

$(eval $(call views_stage,lane,$(LANE_TOP)))
$(eval $(call views_stage,top,$(TOP_TOP)))

# Routed level with its GDS, views and picture
lane-handoff: lane-gds lane-views lane-final-image
top-handoff: top-gds top-views top-final-image

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

IMAGE_RESOLUTION_lane := 0.1
IMAGE_RESOLUTION_top  := 0.15

# $(1) level, $(2) stage, $(3) target
define image_stage
$(BUILD)/$(1)/.hash/image_$(2): $(BUILD)/$(1)/$(2).odb FORCE
	$$(call update_hash,$$@,$(BUILD)/$(1)/$(2).def $(FLOW_DIR)/image.tcl,$$(IMAGE_RESOLUTION_$(1)))

$(BUILD)/$(1)/$(2).png: $(BUILD)/$(1)/.hash/image_$(2)
	@echo "$(1): picture of $(2)"
	@cd $(FLOW_ROOT) && $$($(1)_env) IMAGE_DEF=$(BUILD)/$(1)/$(2).def IMAGE_PNG=$$@ \
	    IMAGE_RESOLUTION=$$(IMAGE_RESOLUTION_$(1)) \
	    $$(call run_viewer,$(FLOW_DIR)/image.tcl,$(BUILD)/$(1)/logs/image_$(2).log)

$(3): $(BUILD)/$(1)/$(2).png
endef

$(eval $(call image_stage,lane,place,lane-image))
$(eval $(call image_stage,top,place,top-image))
$(eval $(call image_stage,lane,final,lane-final-image))
$(eval $(call image_stage,top,final,top-final-image))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# CI runs the lane through global placement, which ends in the stage check.
# CI takes the lane through detailed placement, the first stage with legal
# cells and stitched chains, which the floorplan check and equivalence read.
flow-ci: lane-place

.PHONY: FORCE flow-ci lane-gds lane-views lane-handoff top-views top-handoff lane-final-image \
        $(foreach level,lane top,$(foreach s,synth floorplan swap pdn gplace stitch place image,$(level)-$(s))) \
        $(foreach level,lane top,$(foreach s,cts groute route final gds,$(level)-$(s))) top-eco top-feed top-final-image
FORCE:

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# A script of one's own on a saved stage, for example
#   make top-query STAGE=groute QUERY=paths.tcl QUERY_LOG=build/top/paths.log
STAGE     ?= place
QUERY_LOG ?= $(BUILD)/query.log

lane-query top-query: %-query:
	@test -f "$(QUERY)" || { echo "QUERY names no script"; exit 1; }
	@cd $(FLOW_ROOT) && $($*_env) FLOW_CORNERS="$(TIMING_CORNERS)" FLOW_INPUT=$(BUILD)/$*/$(STAGE).odb \
	    $(call run_router,$(abspath $(QUERY)),$(abspath $(QUERY_LOG)))
	@echo "$*: $(QUERY) on $(STAGE), log in $(QUERY_LOG)"

# ----------------------------------------------------------------------------
# Drop of the top's grid before placement
# ----------------------------------------------------------------------------

$(BUILD)/top/.hash/grid_drop: $(BUILD)/top/pdn.odb FORCE
	$(call update_hash,$@,$(BUILD)/top/pdn.def $(BUILD)/top/floorplan/power_sources.toml \
	    $(FLOW_DIR)/grid_drop.tcl $(FLOW_COMMON) $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS),$(top_settings))

$(BUILD)/top/grid_drop/drop.txt: $(BUILD)/top/.hash/grid_drop
	@echo "top: drop of the grid"
	@cd $(FLOW_ROOT) && $(top_env) FLOW_INPUT=$(BUILD)/top/pdn.def \
	    GRID_SOURCES=$(BUILD)/top/floorplan/power_sources.toml GRID_OUT=$(BUILD)/top/grid_drop \
	    $(call run_views,$(FLOW_DIR)/grid_drop.tcl,$(BUILD)/top/logs/grid_drop.log)

top-grid-drop: $(BUILD)/top/grid_drop/drop.txt
