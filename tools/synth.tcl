# ============================================================================
# synth.tcl  Synthesis of one level at the slow corner
# ============================================================================

set platform     $::env(PLATFORM_DIR)
set top          $::env(SYNTH_TOP)
set out          $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells at SS 0.63 V 100 C, in the flavours of VT_FLAVOURS. The first
# library sets the units (ps), so the macros' views, in ns, come last.
set cell_libs {}
foreach vt $::env(VT_FLAVOURS) {
    foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib} {
        lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
foreach lib $cell_libs {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Every register must have a scan twin of the same drive (DONT_USE bars the
# flops and latches without one, and the scan flops themselves).
set_dont_use $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers pair by name with the RTL, so the reset and scan checks can
# follow them, and the true value is stored in every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The level's own units stay modules, so that cells count by unit, and the
# wrappers of memories, clock gates and synchronizers are flattened.
if {[llength $::env(SYNTH_KEEP_MODULES)] > 0} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

set rtl_options [list -top $top]
foreach dir $::env(SYNTH_INCLUDES) {
    lappend rtl_options -include $dir
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay, the always-enabled ones included.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT)

report_results                      > $out/results.txt
report_cell_usage                   > $out/cells_by_module.txt
report_cell_usage -flat             > $out/cells_flat.txt
report_estimate                     > $out/estimate.txt
report_checks -path_count 20        > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.txt

set cells [get_cells -hierarchical -filter "is_hierarchical == false"]
set slvt  [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]
puts "Vt share: [llength $slvt] SLVT of [llength $cells] cells"

write_netlist $out/synth.v
