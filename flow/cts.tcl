# ============================================================================
# cts.tcl  Clock tree, timing repair at both corners, legalization
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set stage_name cts

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires are priced as M5, on which the tree is routed. The memory clock
# pins (25 fF each) are sinks of the register tree, each behind a leaf of
# its own, and are balanced with the registers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree is built of SLVT buffers alone, about 1 % of the cells, which
# puts the lane's insertion near the 200 ps that the clock plan gives it
# (RVT gave 270 ps). Left to itself the builder picks the flavour run by
# run, and the top is balanced to this figure.
set clock_name     core_clk
set tree_skew      20
set tree_buffers   [lmap size {4f 6f 8 12f 16f 24} {string cat BUFx${size}_ASAP7_75t_SL}]
clock_tree_synthesis -max_skew $tree_skew -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A memory clock pin further than the skew limit from the registers' mean
# would mean a tree of its own.
set sinks [clock_sinks $clock_name SS]
lassign [arrival_figures [dict get $sinks register]] count least mean most
foreach entry [dict get $sinks memory] {
    lassign $entry pin arrival
    if {abs($arrival - $mean) > $tree_skew} {
        error [format "memory clock pin %s arrives at %.1f ps, the registers at %.1f ps on average" \
            $pin $arrival $mean]
    }
}

# ----------------------------------------------------------------------------
# Port budgets from the mean arrival
# ----------------------------------------------------------------------------

# The constraints are read again with the tree built, so that each port
# delay counts from the registers' mean clock arrival (a reference pin).
set ::clock_tree_built 1
with_output_to_variable tree_sdc_messages { read_sdc $::env(FLOW_SDC) }
puts -nonewline $tree_sdc_messages
append sdc_messages $tree_sdc_messages

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold is repaired at both corners with 10 ps in hand, which the memories'
# typical-only hold figure and flat timing across the levels both need.
set hold_margin 10
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
global_connect

# ----------------------------------------------------------------------------
# Legalize
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_file $::env(FLOW_OUT)/cts_report.txt
set out [open $report_file w]
puts $out [clock_insertion_report $clock_name SS]
puts $out [clock_insertion_report $clock_name FF]
puts $out [slack_report $corners]
close $out
report_clock_skew -digits 1                                         >> $report_file
report_design_area                                                  >> $report_file
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1 >> $report_file
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [exec cat $report_file]

save_stage cts
source $::env(FLOW_DIR)/check.tcl
