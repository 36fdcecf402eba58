# ============================================================================
# place_detail.tcl  Repair, scan enable tree and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set stage_name place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every input gets a buffer of its own, so that a port never meets logic
# directly. The router would pick the fastest flavour, which only adds hold
# buffers behind it, so the port buffer is named. The scan enable reaches
# every flop. -case_ports buffers it too where the constraints hold it by
# case analysis, so that shift gets a real tree.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design -case_ports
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
set report_file $::env(FLOW_OUT)/place_report.txt
report_worst_slack -max -digits 1         > $report_file
report_worst_slack -min -digits 1        >> $report_file
report_tns -digits 1                     >> $report_file
report_design_area                       >> $report_file
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# Scan enable tree: its buffers and inverters, and the largest fanout
set enable_net [[$block findBTerm $scan_enable] getNet]
set stack [list $enable_net]
set buffers 0
set widest 0
while {[llength $stack] > 0} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            incr buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend stack [$out getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set tree [format "scan enable tree: %d buffers, largest fanout %d" $buffers $widest]
puts $tree
set out [open $report_file a]
puts $out $tree
close $out

save_stage place
source $::env(FLOW_DIR)/check.tcl
