# ============================================================================
# place_global.tcl  Timing- and routability-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set stage_name gplace

# The returned data and the staging read data cross at the mouth of the
# first memory gap, where the return path's cells sit, so these keep a site
# free on each side. The placer also swells crowded cells from 80 % of the
# routing capacity on, not from the full capacity as it would by itself,
# which halved the global route's overflow.
set return_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_return/* [$inst getName]]} {
        lappend return_cells [$inst getName]
    }
}
if {[llength $return_cells] > 0} {
    set_placement_padding -instances [get_cells $return_cells] -left 1 -right 1
}

global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.8 \
    -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage gplace
source $::env(FLOW_DIR)/check.tcl
