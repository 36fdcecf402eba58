# ============================================================================
# route_global.tcl  Global route and timing repair on its wires
# ============================================================================

# The tree stands from here on, so the constraints give port delays from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set stage_name groute

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A quarter of each layer is kept back for pin access and vias, as in the
# platform's own setting.
set_global_routing_layer_adjustment M2-$top_layer 0.25

set congestion_file $::env(FLOW_OUT)/groute_congestion.rpt
with_output_to_variable route_log { global_route -congestion_report_file $congestion_file -verbose }
puts $route_log

# ----------------------------------------------------------------------------
# Repair on global wires
# ----------------------------------------------------------------------------

set hold_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# The incremental route detours some nets around the crowded pin edge and
# the mouths of the memory gaps, which can break slew limits and eat into the
# hold margin, so both are repaired once more.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Overflow is that of the first full route, against the reduced capacity.
set overflow_lines [lsearch -all -inline -regexp [split $route_log \n] {GRT-9010|GRT-9011|^Total }]
if {[llength $overflow_lines] == 0} {
    error "no overflow figures in the global route's messages"
}

estimate_parasitics -global_routing
set report_file $::env(FLOW_OUT)/groute_report.txt
set out [open $report_file w]
puts $out [join $overflow_lines \n]
puts $out [clock_insertion_report core_clk SS]
puts $out [slack_report $corners]
close $out
report_design_area                                                  >> $report_file
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1 >> $report_file
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [exec cat $report_file]

save_stage groute
source $::env(FLOW_DIR)/check.tcl
