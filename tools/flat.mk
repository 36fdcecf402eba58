# ============================================================================
# flat.mk  Standalone timer for the flat timing checks
# ============================================================================

ifndef FLAT_TOOLS_MK_INCLUDED
FLAT_TOOLS_MK_INCLUDED := 1

include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

STA_TOOL       := sta

# A session of OpenSTA alone, where the router's timer is not wanted:
# $(1) script, $(2) log.
define run_sta
$(STA_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

endif
