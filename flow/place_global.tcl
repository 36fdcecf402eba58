# ============================================================================
# place_global.tcl  Timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set stage_name gplace

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage gplace
source $::env(FLOW_DIR)/check.tcl
