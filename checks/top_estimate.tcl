# ============================================================================
# top_estimate.tcl  Top wires estimated from placement, written as SPEF
# ============================================================================

set platform $::env(PLATFORM_DIR)
set placed   $::env(FLAT_PLACED)
set spef     $::env(ESTIMATE_SPEF)

foreach vt $::env(VT_FLAVOURS) {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz \
                        SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                        AO_${vt}_SS_nldm_211120.lib.gz \
                        OA_${vt}_SS_nldm_211120.lib.gz \
                        SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach lib $::env(FLAT_MACRO_LIBS) {
    read_liberty $lib
}

if {![file isfile $placed]} {
    error "no placed database '$placed'"
}
read_db $placed

# No constraints are read. With clocks defined, the estimate leaves the
# clock nets out as trunks still to be built, and the flat timing would then
# see them unannotated.
source $platform/setRC.tcl
file delete -force $spef
estimate_parasitics -placement -spef_file $spef
if {![file isfile $spef]} {
    error "the estimate wrote no SPEF"
}
