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
# its own, and are balanced with the registers. At the top the lanes' and the
# PHY's clock pins are sinks too, and the builder balances them with their
# own insertion from their views.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# The tree is built of SLVT buffers alone, about 1 % of the cells, which
# puts the lane's insertion near the 200 ps that the clock plan gives it
# (RVT gave 270 ps). Left to itself the builder picks the flavour run by
# run, and the top is balanced to this figure. Flat timing with derates
# counts the lane's own spread on top of the top's 400 ps, so the lane's
# tree is held to 10 ps: at 20 ps it routed to 22 ps, and the skew across
# both levels came to 103 ps (run T10).
#
# At the top, the path skew into a clock gate's enable is the gate's own
# delay and the leaf under it (about 67 ps at SS), plus 5% of derate on each
# of the two branches below the point where the launching register's branch
# and the gate's branch part: 25 ps on the worst path of T19, whose branches
# part 305 ps into the tree, at a split that runs through the merger. Levels built of BUFx4f and
# BUFx6f took 40 to 46 ps with slews of 48 to 54 ps there, so the top's tree
# is built of the three strongest sizes alone: a faster tree puts less delay
# below the divergence, and the root chain, whose derate the pessimism
# removal takes back, makes up the rest of the insertion.
set clock_name     core_clk
set tree_skew      [dict get {lane 10 top 20} $level]
set tree_sizes     [dict get {lane {4f 6f 8 12f 16f 24} top {12f 16f 24}} $level]
set tree_buffers   [lmap size $tree_sizes {string cat BUFx${size}_ASAP7_75t_SL}]
clock_tree_synthesis -max_skew $tree_skew -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A memory clock pin further than the skew limit from the registers' mean
# would mean a tree of its own.
if {$level eq "lane"} {
    set sinks [clock_sinks $clock_name SS]
    lassign [arrival_figures [dict get $sinks register]] count least mean most
    foreach entry [dict get $sinks macro] {
        lassign $entry pin arrival
        if {abs($arrival - $mean) > $tree_skew} {
            error [format "memory clock pin %s arrives at %.1f ps, the registers at %.1f ps on average" \
                $pin $arrival $mean]
        }
    }
}

# ----------------------------------------------------------------------------
# Insertion delay at the top
# ----------------------------------------------------------------------------

# The compute tiles clock their stream registers between 550 and 600 ps at
# SS, so the top delays the root of each tree by a chain of buffers next to
# its port until its registers' mean arrival comes near 603 ps. The routed
# tree of the strongest buffer sizes comes in 28.6 ps under this estimate at
# the registers (run T20; 23.5 ps for T19's tree, 14 ps in run T7), and with
# the sinks then at 551.7 to 585.2 ps for a target of 597 ps, 603 ps puts
# them near the window's middle.
# lite_clk passes data to and from core_clk registers, so it is delayed to
# the same figure. Its chain is built of the SLVT buffers that the core tree
# itself uses: a chain of RVT buffers scaled with the corner unlike the tree,
# and put the paths between core_clk and lite_clk at 101.9 ps (setup) and
# 104.3 ps (hold) of path skew at FF (run T18), against 69.5 and 71.6 ps
# with SLVT chains. The chain is common to every sink of its clock, so it
# adds no skew, and it is kept from repair, which would otherwise take it
# out again.
if {$level eq "top"} {
    set insertion_target 603.0
    set coarse_cell      BUFx4_ASAP7_75t_SL
    set fine_cell        BUFx2_ASAP7_75t_SL
    set chain_step_um    1.08
    set block            [ord::get_db_block]
    set dbu              [$block getDbUnitsPerMicron]
    set chain_report     {}
    foreach chain_clock {core_clk lite_clk} {
        lassign [arrival_figures [dict get [clock_sinks $chain_clock SS] register]] count least mean most
        set needed [expr {$insertion_target - $mean}]
        set port   [$block findBTerm $chain_clock]
        set net    [$port getNet]
        set loads  [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        if {[llength $loads] != 1} {
            error "$chain_clock drives [llength $loads] pins from its port, the tree's root alone was expected"
        }
        set root_pin [get_pins [lindex $loads 0]]
        set start    [clock_arrival $chain_clock $root_pin SS]

        # Chain from the port into the die, a cell every few rows: whole
        # buffers first, then small ones to come within a few picoseconds
        set box [$port getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
        set core_top  [expr {[[$block getCoreArea] yMax] / double($dbu)}]
        set stages 0
        set added  0.0
        while {$needed - $added > 6.0} {
            incr stages
            if {$py > $core_top - 1.0} {
                set location [list $px [expr {$core_top - 2.0 - $stages * $chain_step_um}]]
            } else {
                set location [list [expr {$core_left + 2.0 + $stages * $chain_step_um}] $py]
            }
            set cell [expr {$needed - $added > 25.0 ? $coarse_cell : $fine_cell}]
            insert_buffer -buffer_cell $cell -net $chain_clock -location $location \
                -buffer_name ${chain_clock}_delay -net_name ${chain_clock}_delay
            estimate_parasitics -placement
            set added [expr {[clock_arrival $chain_clock $root_pin SS] - $start}]
            if {$stages > 40} {
                error "$chain_clock needs more than 40 chain cells for [format %.0f $needed] ps"
            }
        }
        lappend chain_report [format "%-10s %3d cells %7.1f ps added, registers at %.1f ps before" \
            $chain_clock $stages $added $mean]
    }

    foreach inst [$block getInsts] {
        if {![regexp {^(core_clk|lite_clk)_delay} [$inst getName]]} {
            continue
        }
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    puts [join $chain_report \n]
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
# typical-only hold figure and flat timing across the levels both need. The
# top's long buses lose up to 70 ps from this estimate to global routing,
# so its setup repair aims 40 ps beyond.
set hold_margin  10
set setup_margin [dict get {lane 0 top 40} $level]
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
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
if {$level eq "top"} {
    puts $out [join $chain_report \n]
    foreach report_clock {core_clk lite_clk sb_clk} {
        puts $out [clock_insertion_report $report_clock SS]
    }
} else {
    puts $out [clock_insertion_report $clock_name SS]
}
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
