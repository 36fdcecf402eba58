# ============================================================================
# route_detail.tcl  Detailed route, antennas and fill
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set stage_name route

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# A route that ends with violations stops the flow here, with the places in
# the router's report.
set drc_file $::env(FLOW_OUT)/route_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
set violations [llength [lsearch -all [split [exec cat $drc_file] \n] "violation type:*"]]
if {$violations > 0} {
    error "$violations router violations left, listed in $drc_file"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The router cures what rules the technology states, and the kit has no
# diode to repair the rest with, so a violation left stops the stage. The
# report gives the count of layers with rules, which is 0 for ASAP7.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_rules
    }
}
set antenna_faults [check_antennas -report_file $::env(FLOW_OUT)/route_antenna.rpt]
if {$antenna_faults > 0} {
    error "$antenna_faults antenna violations after routing"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill cells only, which add rails and nothing else, so they cannot
# break spacing to the routed wires. Each flavour's implant needs its own.
set fillers {}
foreach vt $::env(VT_FLAVOURS) {
    set tag [dict get {RVT R LVT L SLVT SL} $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report_file $::env(FLOW_OUT)/route_report.txt
set wiring_faults [check_wiring]
set out [open $report_file w]
puts $out [format "%-28s %d" "layers with antenna rules" $antenna_rules]
puts $out [format "%-28s %d" "antenna violations" $antenna_faults]
puts $out [format "%-28s %d" "wiring faults" $wiring_faults]
close $out
report_design_area >> $report_file
puts [exec cat $report_file]

save_stage route
source $::env(FLOW_DIR)/check.tcl
