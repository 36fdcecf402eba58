# ============================================================================
# equiv.mk  Equivalence of a placed netlist with its RTL
# ============================================================================

ifndef EQUIV_MK_INCLUDED
EQUIV_MK_INCLUDED := 1

include $(dir $(lastword $(MAKEFILE_LIST)))tools.mk

EQUIV_TOOL     := eqcheck
EQUIV_JOB      := $(TOOLS_DIR)/equiv_job.yaml
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 900

equiv_empty    :=
equiv_space    := $(equiv_empty) $(equiv_empty)
equiv_comma    := ,
equiv_list      = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))

# ----------------------------------------------------------------------------
# Recipe
# ----------------------------------------------------------------------------

# $(1) work folder, $(2) top module, $(3) RTL files, $(4) black boxes,
# $(5) Liberty files, $(6) clocks, $(7) inputs held, as name:value,
# $(8) outputs left out. The netlist, with the outputs of $(8) already taken
# off, must lie at $(1)/in/net.v.
#
# The checker refuses a path through a symbolic link and inputs in its own
# working folder, so it runs in the real folder and reads them from in/.
define run_equivalence
@test -n "$(strip $(3))" || { echo "equivalence: no RTL files given"; exit 1; }
@test -s $(1)/in/net.v || { echo "equivalence: no netlist at $(1)/in/net.v"; exit 1; }
@start=$$(date +%s); \
  $(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(5)) $(addprefix --blackbox ,$(4)) \
    $(addprefix --remove-port ,$(8)) --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) \
    > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }; \
  echo "equivalence: reference of $(2) written in $$(( $$(date +%s) - start )) s"
@sed -e "s|@TOP@|$(2)|" \
     -e "s|@LIBERTY@|$(call equiv_list,$(patsubst %,'%',$(5)))|" \
     -e "s|@CLOCKS@|$(call equiv_list,$(patsubst %,'%',$(6)))|" \
     -e "s|@CONSTANTS@|$(subst :,: ,$(call equiv_list,$(7)))|" \
     -e "s|@THREADS@|$(EQUIV_THREADS)|" \
     -e "s|@WALL@|$(EQUIV_WALL_S)|" \
     $(EQUIV_JOB) > $(1)/job.yaml
@cd "$$(readlink -f $(1))" || exit 1; \
  start=$$(date +%s); \
  $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
  status=$$?; \
  grep -h 'Verdict:' run.log | sed 's/^.*Verdict: //'; \
  echo "equivalence: $(2), exit $$status after $$(( $$(date +%s) - start )) s, log in $(1)/run.log"; \
  exit $$status
endef

endif
