# ============================================================================
# tools.mk  Tool commands and the recipes that run them
# ============================================================================

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

TOOLS_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

SYNTH_TOOL     := gatesyn
ROUTER_TOOL    := laypnr
VIEWER_TOOL    := openroad
STREAM_TOOL    := klayout
PYTHON         ?= python3
THREADS        ?= 8

# Versions go into every stage hash, so a new tool rebuilds its stages.
TOOL_VERSIONS  := $(shell $(SYNTH_TOOL) --version 2>&1 | head -n 1) $(shell $(ROUTER_TOOL) -version 2>&1 | head -n 1)

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------

# Synthesis of one level: $(1) log. The script reads its settings from the
# environment (SYNTH_* and the kit variables).
define run_synthesis
$(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }
endef

# One stage of the router: $(1) script, $(2) log. Its own settings come from
# router_setup.tcl, which the flow's setup sources.
define run_router
FLOW_TOOL_SETUP=$(TOOLS_DIR)/router_setup.tcl $(ROUTER_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# A four-state simulation run: $(1) file list, $(2) top, $(3) plusargs,
# $(4) cache folder. It exits 1 on an error or a failed assertion.
define run_four_state
poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 1 --cache $(4) $(3)
endef

# A block's timing views from its routed DEF: $(1) script, $(2) log. The
# router's own write_timing_model gave a lane output two arcs, of 254 and
# 654 ps, where its timer found the path at 388 ps, so OpenROAD writes them.
define run_views
$(VIEWER_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# A picture of a DEF: $(1) script, $(2) log. The router draws none.
define run_viewer
QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
endef

# A layout script of KLayout: $(1) script, $(2) its -rd settings, $(3) log.
define run_stream
$(STREAM_TOOL) -zz -r $(1) $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }
endef

endif
