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
set clock_name     core_clk
set tree_skew      [dict get {lane 10 top 20} $level]
set tree_buffers   [lmap size {4f 6f 8 12f 16f 24} {string cat BUFx${size}_ASAP7_75t_SL}]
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
# its port until its registers' mean arrival comes near 585 ps. The routed
# tree came in 14 ps under this estimate at the registers (run T7), which
# puts them near the window's middle. lite_clk passes data
# to and from core_clk registers, so it is delayed to the same figure. The
# chain is common to every sink of its clock, so it adds no skew, and it is
# kept from repair, which would otherwise take it out again.
if {$level eq "top"} {
    set insertion_target 585.0
    set coarse_cell      BUFx4_ASAP7_75t_R
    set fine_cell        BUFx2_ASAP7_75t_SL
    set chain_step_um    1.08
    set block            [ord::get_db_block]
    set dbu              [$block getDbUnitsPerMicron]
    set chain_report     {}

    # Each pair of lanes hangs on a leaf buffer of its own. The builder put
    # those pins 10 to 23 ps after the top's registers' mean less the lanes'
    # insertion (runs T10 to T13), and the leaf's sizes took back 2 ps of
    # that after routing (T13). So a leaf that late gets a branch of its
    # own: a buffer beside the driver of a net one to five levels further
    # up the tree, which drives the leaf alone; the net and the buffer's
    # size are those that bring the pins nearest the aim. The upper net gains
    # one pin and a short wire, so the registers under it keep their arrival
    # (a trial that fed the leaf straight from such a net put its long wire
    # on the net: the registers' mean rose 37 ps, and the other lanes' pins
    # 50 ps). The change stage after routing sizes the leaf to the aim. The
    # branches come ahead of the root chain: taking a leaf and its long wire
    # off its own net speeds the registers under that net (their mean fell
    # 7.8 ps in T15, and 55 of the top's registers came under 550 ps), so
    # the chain then aims the registers at 585 ps with the branches in place.
    set view_insertion [view_clock_insertion $lane_master]
    set branch_sizes   [lmap size {4f 8 16f} {string cat BUFx${size}_ASAP7_75t_SL}]
    set branch_cell    [lindex $branch_sizes end]
    set branch_least   4.0
    lassign [arrival_figures [dict get [clock_sinks core_clk SS] register]] count least top_mean most
    set lane_aim [expr {$top_mean - $view_insertion}]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_master} {
            continue
        }
        set net [[$inst findITerm core_clk] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves [[$iterm getInst] getName] [get_pins [$inst getName]/core_clk]
            }
        }
    }
    proc pins_mean {pins} {
        set times [lmap pin $pins {clock_arrival core_clk $pin SS}]
        expr {[tcl::mathop::+ {*}$times] / [llength $times]}
    }
    proc input_iterm {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                return $iterm
            }
        }
        return NULL
    }
    proc output_iterm {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }
    proc net_driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return NULL
    }
    # Routing left the lanes' pins as late against the registers as this
    # estimate did, or a few ps later (T13), so a branch aims 3 ps early.
    proc aim_gap {time aim} {
        expr {abs($time - ($aim - 3.0))}
    }
    set branch_report {}
    set branches 0
    dict for {leaf pins} $leaves {
        set leaf_inst [$block findInst $leaf]
        set leaf_in   [input_iterm $leaf_inst]
        set home      [$leaf_in getNet]
        set before    [pins_mean $pins]
        if {$before - $lane_aim < $branch_least} {
            lappend branch_report [format "lane leaf %-28s %.1f ps (aim %.1f), left on the tree" \
                $leaf $before $lane_aim]
            continue
        }

        # Nets up the tree from the leaf's own, short of the root chain
        set ancestors {}
        set net $home
        for {set up 1} {$up <= 5} {incr up} {
            set driver [net_driver $net]
            if {$driver eq "NULL" || [$driver isDoNotTouch] || [input_iterm $driver] eq "NULL"} {
                break
            }
            set net [[input_iterm $driver] getNet]
            if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0 || [net_driver $net] eq "NULL"} {
                break
            }
            lappend ancestors $net
        }
        if {[llength $ancestors] == 0} {
            lappend branch_report [format "lane leaf %-28s %.1f ps (aim %.1f), no net up the tree" \
                $leaf $before $lane_aim]
            continue
        }

        # The branch buffer is inserted on the first candidate, then moved
        # from net to net, each time beside that net's driver.
        set first [lindex $ancestors 0]
        $leaf_in disconnect
        $leaf_in connect $first
        set place [[net_driver $first] getLocation]
        insert_buffer -buffer_cell $branch_cell -load_pins [list $leaf/[[$leaf_in getMTerm] getName]] \
            -location [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]] \
            -buffer_name lane_branch -net_name lane_branch
        set branch    [net_driver [$leaf_in getNet]]
        set branch_in [input_iterm $branch]
        set best_net  $home
        set best_gap  [aim_gap $before $lane_aim]
        set best_time $before
        set trials    {}
        set best_cell $branch_cell
        foreach net $ancestors {
            $branch_in disconnect
            $branch_in connect $net
            set place [[net_driver $net] getLocation]
            $branch setLocation [lindex $place 0] [lindex $place 1]
            foreach cell $branch_sizes {
                replace_cell [$branch getName] $cell
                estimate_parasitics -placement
                set trial [pins_mean $pins]
                lappend trials [format %.1f $trial]
                set gap   [aim_gap $trial $lane_aim]
                if {$gap < $best_gap - 2.0} {
                    set best_net  $net
                    set best_cell $cell
                    set best_gap  $gap
                    set best_time $trial
                }
            }
        }
        if {$best_net eq $home} {
            # No candidate came nearer: the branch is taken out again.
            set branch_net [$leaf_in getNet]
            $branch_in disconnect
            [output_iterm $branch] disconnect
            $leaf_in disconnect
            $leaf_in connect $home
            odb::dbInst_destroy $branch
            odb::dbNet_destroy $branch_net
            estimate_parasitics -placement
            lappend branch_report [format "lane leaf %-28s %.1f ps (aim %.1f), no branch came nearer (%s ps)" \
                $leaf $before $lane_aim [join $trials ", "]]
            continue
        }
        $branch_in disconnect
        $branch_in connect $best_net
        set place [[net_driver $best_net] getLocation]
        $branch setLocation [lindex $place 0] [lindex $place 1]
        replace_cell [$branch getName] $best_cell
        $branch setDoNotTouch 1
        estimate_parasitics -placement
        incr branches
        lappend branch_report [format "lane leaf %-28s %.1f -> %.1f ps (aim %.1f), branch %s from %s (tried %s ps)" \
            $leaf $before [pins_mean $pins] $lane_aim [$branch getName] [$best_net getName] [join $trials ", "]]
    }
    lassign [arrival_figures [dict get [clock_sinks core_clk SS] register]] count least after_mean most
    lappend branch_report [format "registers' mean %.1f ps before the branches, %.1f after (%d branches)" \
        $top_mean $after_mean $branches]
    puts [join $branch_report \n]
    set chain_report $branch_report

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
