# ============================================================================
# final.tcl  Routed database, extraction and final reports
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set stage_name final

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches from the
# database. Sign-off reads the DEF, and the netlist leaves out the cells
# that have no logic.
set base $::env(FLOW_OUT)/final
write_db  $base.odb
write_def $base.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $base.v

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

set drc_file $::env(FLOW_OUT)/final_drc.rpt
drt::check_drc -output_file $drc_file
set drc_count [llength [lsearch -all [split [exec cat $drc_file] \n] "violation type:*"]]
set wiring_faults [check_wiring]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The platform has one set of rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $base.spef
foreach scene $corners {
    read_spef -corner $scene $base.spef
}

# The port delays count from the mean arrival on the extracted wires.
with_output_to_variable final_sdc_messages { read_sdc $::env(FLOW_SDC) }
append sdc_messages $final_sdc_messages

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set logic 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
        incr logic
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set report_file $::env(FLOW_OUT)/final_report.txt
set out [open $report_file w]
puts $out [format "%-28s %d" "router violations" $drc_count]
puts $out [format "%-28s %d" "wiring faults" $wiring_faults]
puts $out [format "%-28s %d" "cells without fill and taps" $logic]
puts $out [format "%-28s %.1f %%" "utilization" [expr {100.0 * $area / $core_area}]]
puts $out [clock_insertion_report core_clk SS]
puts $out [clock_insertion_report core_clk FF]
puts $out [slack_report $corners]
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![get_property $pin is_clock]} {
                lappend macro_pins $pin
            }
        }
    }
}
foreach scene $corners {
    lassign [slack_figures min $scene -to $macro_pins] worst total failing
    puts $out [format "%-8s %-6s %10.1f %12.1f %8d  macro inputs" $scene hold $worst $total $failing]
}
close $out
report_clock_skew -digits 1                                         >> $report_file
report_checks -path_delay max -scenes SS -format full_clock_expanded -digits 1 >> $report_file
report_checks -path_delay min -scenes FF -format full_clock_expanded -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [exec cat $report_file]

source $::env(FLOW_DIR)/check.tcl
