# ============================================================================
# scan.mk  Gate-level simulation command of the scan and reset checks
# ============================================================================

ifndef TOOLS_SCAN_MK_INCLUDED
TOOLS_SCAN_MK_INCLUDED := 1

GATE_SIM_TOOL    := poppy
GATE_SIM_THREADS ?= 4

# ----------------------------------------------------------------------------
# Recipe
# ----------------------------------------------------------------------------

# One four-state run of a netlist testbench: $(1) file list, $(2) top,
# $(3) plusarg file or nothing, $(4) cache folder. The cell models run
# without their specify blocks, so every cell has zero delay. The run exits
# 1 on $error or $fatal.
define run_gate_sim
$(GATE_SIM_TOOL) sim -f $(1) --top $(2) -nospecify --seed 1 --threads $(GATE_SIM_THREADS) \
    --build-threads $(GATE_SIM_THREADS) --cache $(4) $(if $(3),$$(cat $(3)))
endef

endif
