# ============================================================================
# eco.tcl  Top's lane clock pins aligned and setup margin, routed
# ============================================================================

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set stage_name eco

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

proc extract_both {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    set spef $::env(FLOW_OUT)/eco_work.spef
    write_spef $spef
    foreach scene $::corners {
        read_spef -corner $scene $spef
    }
    with_output_to_variable text { read_sdc $::env(FLOW_SDC) }
}
extract_both

set lane_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        lappend lane_pins [get_pins [$inst getName]/core_clk]
    }
}
set before [lmap pin $lane_pins {clock_arrival core_clk $pin SS}]
lassign [slack_figures max SS] setup_before

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Each root chain's cells are sized on the routed and extracted tree, with
# its wires kept, until a register of its clock (which the whole chain
# delays alike) comes nearest its aim: {clock probe aim} in, the number of
# cells sized and the gap left out.
set chain_sizes [lmap size {2 3 4 4f 5 6f 8 10 12 12f} {string cat BUFx${size}_ASAP7_75t_SL}]
proc size_chain {clock probe aim} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match ${clock}_delay* [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        error "no cells of ${clock}'s root chain"
    }
    set sized 0
    foreach inst $cells {
        set name [$inst getName]
        set kept [[$inst getMaster] getName]
        if {$kept ni $::chain_sizes} {
            error "chain cell $name is a $kept, not one of the chain's sizes"
        }
        $inst setDoNotTouch 0
        set best $kept
        set gap  [expr {abs([clock_arrival $clock $probe SS] - $aim)}]
        if {$gap > 1.0} {
            foreach size $::chain_sizes {
                replace_cell $name $size
                set trial [expr {abs([clock_arrival $clock $probe SS] - $aim)}]
                if {$trial < $gap - 0.2} {
                    set best $size
                    set gap  $trial
                }
            }
            replace_cell $name $best
            if {$best ne $kept} {
                incr sized
            }
        }
        $inst setDoNotTouch 1
    }
    list $sized [llength $cells] [expr {[clock_arrival $clock $probe SS] - $aim}]
}

# The core chain is set at the clock tree stage in whole cells (about 20 ps
# each) on estimated wires, and the routed tree comes in 23 to 29 ps under
# that estimate (runs T19 to T21), which left T21's lowest sink 0.3 ps inside
# the 550 to 600 ps window. So the chain is sized here until the middle of
# the top registers' arrivals comes to the window's middle. Flat timing, by
# which the window is judged, put the top's registers 8.5 to 8.8 ps later
# than this stage does (T19 to T21), so the aim is 575 ps less 8.7 ps.
set flat_register_offset 8.7
set core_sinks [dict get [clock_sinks core_clk SS] register]
lassign [arrival_figures $core_sinks] count core_least core_mean core_most
set core_middle_before [expr {($core_least + $core_most) / 2.0}]
set core_probe [get_pins [lindex $core_sinks 0 0]]
set core_aim   [expr {[clock_arrival core_clk $core_probe SS] + 575.0 - $flat_register_offset - $core_middle_before}]
lassign [size_chain core_clk $core_probe $core_aim] core_sized core_cells core_gap

# The routed tree left the lanes' clock pins 10 to 12 ps apart, which the
# skew across both levels counts in full. Each pair of lanes has a leaf
# buffer of its own, so that buffer takes the size that brings its pins
# nearest the aim, at which the lanes' sinks are centred on the top's
# registers as flat timing reads both. Flat timing put the lanes' mean sink
# 9.6 ps (T26) and 5.5 ps (T27) after the pin plus the middle of the view's
# two clock tree path arcs, and the top's registers 8.7 ps after this stage.
# The aim from the longest arc alone and a 15 ps offset, set on run T11,
# put T27's lanes 22 ps ahead of the top's registers. A new size keeps the
# wires, so the extracted values still hold.
set lane_view {}
foreach lib $::env(MACRO_LIBS) {
    if {[string match *${lane_master}_SS.lib $lib]} {
        set lane_view $lib
    }
}
if {$lane_view eq ""} {
    error "no slow view of $lane_master among the macro views"
}
set source [open $lane_view]
set text   [read $source]
close $source
if {![regexp {max_clock_tree_path\s*;[^\}]*?values\s*\(\s*"([0-9.]+)"} $text -> view_longest]} {
    error "no max_clock_tree_path in $lane_view"
}
if {![regexp {min_clock_tree_path\s*;[^\}]*?values\s*\(\s*"([0-9.]+)"} $text -> view_shortest]} {
    error "no min_clock_tree_path in $lane_view"
}
set view_insertion [expr {($view_longest + $view_shortest) / 2.0}]
set flat_offset    [expr {7.5 - $flat_register_offset}]
lassign [arrival_figures [dict get [clock_sinks core_clk SS] register]] count least top_mean most
set lane_aim [expr {$top_mean - $view_insertion - $flat_offset}]
set leaf_sizes [lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {string cat BUFx${size}_ASAP7_75t_SL}]
set resized    0
set leaves     {}
foreach pin $lane_pins {
    set net    [[$block findITerm [get_full_name $pin]] getNet]
    set driver {}
    set loads  {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        } elseif {[[$other getInst] getMaster] eq [[$block findInst [[[$block findITerm [get_full_name $pin]] getInst] getName]] getMaster]} {
            lappend loads [get_pins [[$other getInst] getName]/core_clk]
        } else {
            set driver {}
            break
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $leaf_sizes || [$driver getName] in $leaves} {
        continue
    }
    lappend leaves [$driver getName]
    set name [$driver getName]
    $driver setDoNotTouch 0
    set best [[$driver getMaster] getName]
    set gap  [tcl::mathfunc::max {*}[lmap load $loads {expr {abs($lane_aim - [clock_arrival core_clk $load SS])}}]]
    foreach size $leaf_sizes {
        replace_cell $name $size
        set trial [tcl::mathfunc::max {*}[lmap load $loads {expr {abs($lane_aim - [clock_arrival core_clk $load SS])}}]]
        if {$trial < $gap - 0.5} {
            set best $size
            set gap  $trial
        }
    }
    replace_cell $name $best
    if {$best ne [[$driver getMaster] getName]} {
        error "the leaf buffer $name did not keep its chosen size $best"
    }
    $driver setDoNotTouch 1
    incr resized
}

# The builder balances the PHY's clock pin with the insertion of its view,
# but put it 26 to 38 ps late on the estimated tree (run T23: the pin at
# 481.5 ps in flat timing, its flops at 601.5 ps against the 600 ps edge of
# the window). The buffers that drive the pin alone take the sizes, one at a
# time from the pin up, that bring it nearest the top's registers' mean less
# the view's insertion. Flat timing put the pin 4.6 to 5.5 ps after this
# stage (the rebuilt T22 and T23), which the aim allows for.
set phy_view {}
foreach lib $::env(MACRO_LIBS) {
    if {[string match *${phy_master}_ss.lib $lib]} {
        set phy_view $lib
    }
}
if {$phy_view eq ""} {
    error "no slow view of $phy_master among the macro views"
}
set source [open $phy_view]
set text   [read $source]
close $source
if {![regexp {max_clock_tree_path\s*;[^\}]*?values\s*\(\s*"([0-9.]+)"} $text -> phy_insertion]} {
    error "no max_clock_tree_path in $phy_view"
}
set phy_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $phy_master} {
        lappend phy_pins [$inst findITerm clk]
    }
}
if {[llength $phy_pins] != 1} {
    error "[llength $phy_pins] instances of $phy_master in the design"
}
set phy_pin    [get_pins [[[lindex $phy_pins 0] getInst] getName]/clk]
set phy_offset 5.0
set phy_aim    [expr {$top_mean - $phy_insertion - $phy_offset}]
set phy_before [clock_arrival core_clk $phy_pin SS]
set branch     {}
set iterm      [lindex $phy_pins 0]
while {[llength $branch] < 4} {
    set net     [$iterm getNet]
    set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2} {
        break
    }
    set driver [[lindex $drivers 0] getInst]
    if {[[$driver getMaster] getName] ni $leaf_sizes} {
        break
    }
    lappend branch $driver
    set iterm [$driver findITerm A]
}
set phy_sized 0
foreach driver $branch {
    set name [$driver getName]
    set kept [[$driver getMaster] getName]
    $driver setDoNotTouch 0
    set best $kept
    set gap  [expr {abs($phy_aim - [clock_arrival core_clk $phy_pin SS])}]
    foreach size $leaf_sizes {
        replace_cell $name $size
        set trial [expr {abs($phy_aim - [clock_arrival core_clk $phy_pin SS])}]
        if {$trial < $gap - 0.5} {
            set best $size
            set gap  $trial
        }
    }
    replace_cell $name $best
    if {$best ne $kept} {
        incr phy_sized
    }
    $driver setDoNotTouch 1
}
set phy_after [clock_arrival core_clk $phy_pin SS]

# A clock gate sits above its registers, so its enable path counts the
# gate's own delay and its leaf in the path skew, with 5% of derate on each
# branch below the split (T24: 106.7 ps at SS into a merger entry gate, from
# a register on a leaf that hangs off another leaf, against the 100 ps
# limit). The buffer that drives a gate's clock pin takes the size that
# brings the worst enable path skew of its gates nearest zero, where that
# skew exceeds 90 ps by this stage's timer (about 25 ps over flat timing's
# figure), and only as late as keeps the latest core register 5 ps inside
# the window, flat timing's 8.7 ps included. Without the 5 ps, T27's gated
# registers of the return select stages came to 602.0 ps in flat timing,
# whose offset is larger at the late end. The size moves every sink of the
# buffer alike.
proc enable_skew {gates} {
    set worst {}
    foreach path_end [find_timing_paths -to [lmap gate $gates {get_pins $gate/ENA}] -path_delay max \
                          -group_path_count [llength $gates] -endpoint_path_count 1] {
        set skew [expr {[$path_end clk_skew] * 1e12}]
        if {$worst eq "" || $skew > $worst} {
            set worst $skew
        }
    }
    return $worst
}
set gate_bound  90.0
lassign [arrival_figures [dict get [clock_sinks core_clk SS] register]] count least mean core_latest
set gate_margin 5.0
set gate_room   [expr {600.0 - $gate_margin - $flat_register_offset - $core_latest}]
set gate_drivers {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    foreach other [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $leaf_sizes} {
            dict lappend gate_drivers [[$other getInst] getName] [$inst getName]
        }
    }
}
set gates_sized {}
dict for {name gates} $gate_drivers {
    set before [enable_skew $gates]
    if {$before eq "" || $before <= $gate_bound} {
        continue
    }
    set driver    [$block findInst $name]
    set clock_pin [get_pins [lindex $gates 0]/CLK]
    set start     [clock_arrival core_clk $clock_pin SS]
    set kept      [[$driver getMaster] getName]
    $driver setDoNotTouch 0
    set best $kept
    set gap  [expr {abs($before)}]
    foreach size $leaf_sizes {
        replace_cell $name $size
        set trial [enable_skew $gates]
        if {abs($trial) < $gap - 0.5 && [clock_arrival core_clk $clock_pin SS] - $start <= $gate_room} {
            set best $size
            set gap  [expr {abs($trial)}]
        }
    }
    replace_cell $name $best
    $driver setDoNotTouch 1
    if {$best ne $kept} {
        lappend gates_sized [list $name [llength $gates] $kept $best $before [enable_skew $gates]]
    }
}

# The sizing above moves a gate no later than its buffer's other sinks
# allow, and the registers that launch into the enables sit on the latest
# leaves: on T25 flat timing read 104.6 ps at SS from u_merger/reset_n, on a
# leaf that hangs off another leaf, into three merger output gates, and 99.5
# and 96.4 ps from merger slot registers on two more late leaves. So each
# register whose worst enable path skew still exceeds launch_bound moves from
# its leaf to the net that drives its leaf buffer, which is one buffer
# earlier and lies inside the same gated or free branch, so the register
# keeps its clock. The skew is read here as flat timing reads it, at SS
# without the constraints' uncertainty. A move stays only where the
# register's arrival stays inside the window (flat timing's offset counted),
# its worst enable path skew falls, and the setup skew of paths into it and
# the hold skew of paths from it stay within launch_bound. The moved pins'
# wires are routed again with the other changed nets below, and the hold
# repair below sees the earlier launch.
set launch_bound  85.0
set window_low    550.0
set window_margin 5.0
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]
set enable_pins {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend enable_pins [get_pins [$inst getName]/ENA]
    }
}
# Worst skew of the paths from one register's clock pin: into gate enables
# (setup), into the register's own data pins (setup) or to any endpoint (hold)
proc launch_skew {clock_pin targets} {
    set worst {}
    foreach path_end [find_timing_paths -scenes SS -from $clock_pin -to $targets -path_delay max \
                          -group_path_count 10000 -endpoint_path_count 1] {
        set skew [expr {[$path_end clk_skew] * 1e12}]
        if {$worst eq "" || $skew > $worst} {
            set worst $skew
        }
    }
    return $worst
}
proc capture_skew {inst_name} {
    set pins [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
    set data [lmap pin $pins {expr {[get_property $pin is_clock] ? [continue] : $pin}}]
    set worst {}
    foreach path_end [find_timing_paths -scenes SS -to $data -path_delay max \
                          -group_path_count 10000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
        set skew [expr {[$path_end clk_skew] * 1e12}]
        if {$worst eq "" || $skew > $worst} {
            set worst $skew
        }
    }
    return $worst
}
proc hold_skew {clock_pin} {
    set worst {}
    foreach path_end [find_timing_paths -scenes SS -from $clock_pin -path_delay min \
                          -group_path_count 10000 -endpoint_path_count 1] {
        set skew [expr {[$path_end clk_skew] * 1e12}]
        if {$worst eq "" || $skew < $worst} {
            set worst $skew
        }
    }
    return $worst
}
set launchers {}
foreach path_end [find_timing_paths -scenes SS -to $enable_pins -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
    set skew [expr {[$path_end clk_skew] * 1e12}]
    if {$skew <= $launch_bound} {
        continue
    }
    set cell [get_cells -of_objects [get_property $path_end startpoint]]
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    if {![dict exists $launchers $name] || $skew > [dict get $launchers $name]} {
        dict set launchers $name $skew
    }
}
# The core reset's release register sits on a late leaf and reaches the
# PHY's tx_valid through the reset tree and the test-mode gate. On T31 that
# path missed setup by 6.9 ps at SS with 245.7 ps of setup skew, after the
# gate sizing above had made its leaf later. Registers whose paths into the
# PHY's inputs keep less than phy_launch_margin (uncertainty left out, as
# above) join the candidates, judged by their skew into those inputs.
set phy_launch_margin 40.0
set phy_inputs {}
foreach iterm [[[lindex $phy_pins 0] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $iterm ne [lindex $phy_pins 0]} {
        lappend phy_inputs [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
set launch_targets {}
foreach path_end [find_timing_paths -scenes SS -to $phy_inputs -path_delay max \
                      -group_path_count 1000 -endpoint_path_count 10 -unique_paths_to_endpoint] {
    set skew [expr {[$path_end clk_skew] * 1e12}]
    if {[$path_end slack] * 1e12 >= $phy_launch_margin || $skew <= $launch_bound} {
        continue
    }
    set cell [get_cells -of_objects [get_property $path_end startpoint]]
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    if {![dict exists $launchers $name] || $skew > [dict get $launchers $name]} {
        dict set launchers $name $skew
        dict set launch_targets $name $phy_inputs
    }
}

# Worst first, since every move adds a pin to the net above, and at most
# launch_per_net moves onto one net, whose other sinks it delays too
set launch_per_net 4
set launch_moves {}
set launch_kept  {}
set launch_loads {}
set launch_order {}
dict for {name skew} $launchers {
    lappend launch_order [list $name $skew]
}
foreach entry [lsort -real -decreasing -index 1 $launch_order] {
    lassign $entry name before
    set inst      [$block findInst $name]
    set iterm     [$inst findITerm CLK]
    set leaf_net  [$iterm getNet]
    set leaf_drivers [lmap other [$leaf_net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {[llength $leaf_drivers] != 1} {
        lappend launch_kept [list $name $before "its clock net has [llength $leaf_drivers] drivers"]
        continue
    }
    set leaf_buffer [[lindex $leaf_drivers 0] getInst]
    if {[[$leaf_buffer getMaster] getName] ni $leaf_sizes} {
        lappend launch_kept [list $name $before "its clock comes from a [[$leaf_buffer getMaster] getName]"]
        continue
    }
    set parent_net [[$leaf_buffer findITerm A] getNet]
    set parent_drivers [lmap other [$parent_net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    if {[llength $parent_drivers] != 1 || [$parent_net getSigType] ne "CLOCK"} {
        lappend launch_kept [list $name $before "the net above its leaf is no clock net with one driver"]
        continue
    }
    set parent_name [$parent_net getName]
    if {[dict exists $launch_loads $parent_name] && [dict get $launch_loads $parent_name] >= $launch_per_net} {
        lappend launch_kept [list $name $before "$launch_per_net registers moved onto $parent_name already"]
        continue
    }
    set clock_pin   [get_pins $name/CLK]
    set arrival_before [clock_arrival core_clk $clock_pin SS]
    $iterm disconnect
    $iterm connect $parent_net
    set arrival_after [clock_arrival core_clk $clock_pin SS]
    set targets       [expr {[dict exists $launch_targets $name] ? [dict get $launch_targets $name] : $enable_pins}]
    set after         [launch_skew $clock_pin $targets]
    set into          [capture_skew $name]
    set held          [hold_skew $clock_pin]
    set reason {}
    if {$arrival_after + $flat_register_offset < $window_low + $window_margin} {
        set reason [format "its arrival would be %.1f ps" $arrival_after]
    } elseif {$after eq "" || $after >= $before - 1.0} {
        set reason [expr {$after eq "" ? "no enable path from it was found after the move" : [format "its enable path skew would be %.1f ps" $after]}]
    } elseif {$into ne "" && $into > $launch_bound} {
        set reason [format "the skew into it would be %.1f ps" $into]
    } elseif {$held ne "" && $held < -$launch_bound} {
        set reason [format "its hold skew would be %.1f ps" $held]
    }
    if {$reason ne ""} {
        $iterm disconnect
        $iterm connect $leaf_net
        lappend launch_kept [list $name $before $reason]
        continue
    }
    dict incr launch_loads $parent_name
    lappend launch_moves [list $name [$leaf_net getName] $parent_name \
        $arrival_before $arrival_after $before $after $into $held]
}
with_output_to_variable text { read_sdc $::env(FLOW_SDC) }

# lite_clk enters at a port of its own and shares no part of its tree with
# core_clk, so the derates act on both whole insertions, and the two trees'
# means must agree closely for the paths between them. The clock tree stage
# balances lite_clk's root chain to the core tree on estimated wires, and
# the routed core tree came in 28.6 ps under that estimate with the chain
# over it (run T20: 103.9 ps of path skew at SS hold from a lane's stat_busy
# into the register block). So lite_clk's chain is sized until its
# registers come nearest the core registers' mean, and the stage stops if
# they end more than 5 ps apart.
set lite_sinks [dict get [clock_sinks lite_clk SS] register]
lassign [arrival_figures $lite_sinks] lite_count lite_least lite_before lite_most
set lite_probe [get_pins [lindex $lite_sinks 0 0]]
set lite_aim   [expr {[clock_arrival lite_clk $lite_probe SS] + $top_mean - $lite_before}]
lassign [size_chain lite_clk $lite_probe $lite_aim] chain_resized chain_count lite_gap
lassign [arrival_figures [dict get [clock_sinks lite_clk SS] register]] lite_count lite_least lite_after lite_most
if {abs($lite_after - $top_mean) > 5.0} {
    error [format "lite_clk registers at %.1f ps after sizing its chain, the core registers at %.1f ps" \
        $lite_after $top_mean]
}

# Sign-off wants a buffer between every port and logic. Repair leaves some
# outputs on an inverter or a gate (s_axis_tready in T9, seven m_axis_tkeep
# bits in T12), so each of those gets a buffer of its own.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] \
                -buffer_name port_buffer -net_name port_buffer
            incr port_buffers
        }
    }
}

# Flat timing across both levels read the lane-to-top paths up to 32 ps
# worse than the lanes' views do (run T10), since the views take no clock
# slew at the lane's pin, so setup is repaired to 45 ps in hand.
repair_timing -setup -setup_margin 45 -hold -hold_margin 10

detailed_placement
check_placement -verbose

# Every net whose pins changed loses its wires and is routed again.
global_route -end_incremental
set drc_file $::env(FLOW_OUT)/eco_drc.rpt
detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
set violations [llength [lsearch -all [split [exec cat $drc_file] \n] "violation type:*"]]
if {$violations > 0} {
    error "$violations router violations left after the changes, listed in $drc_file"
}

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

extract_both
set after [lmap pin $lane_pins {clock_arrival core_clk $pin SS}]
set report_file $::env(FLOW_OUT)/eco_report.txt
set out [open $report_file w]
puts $out [format "%-28s %d" "lane leaf buffers sized" $resized]
puts $out [format "%-28s %d" "output port buffers" $port_buffers]
puts $out [format "%-28s %.1f ps (registers %.1f, view %.1f, offset %.1f)" "lane pin aim" \
    $lane_aim $top_mean $view_insertion $flat_offset]
puts $out [format "%-28s %.1f to %.1f ps" "lane pins before" \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before]]
puts $out [format "%-28s %.1f to %.1f ps" "lane pins after" \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
puts $out [format "%-28s %d of %d, pin at %.1f ps before and %.1f ps after; aim %.1f ps" "PHY clock branch sized" \
    $phy_sized [llength $branch] $phy_before $phy_after $phy_aim]
foreach entry $gates_sized {
    lassign $entry name count kept best before after
    puts $out [format "%-28s %s (%d gates): %s to %s, enable path skew %.1f to %.1f ps" "gate clock buffer sized" \
        $name $count $kept $best $before $after]
}
foreach entry $launch_moves {
    lassign $entry name from to arrival_before arrival_after before after into held
    puts $out [format "%-28s %s: %s to %s, arrival %.1f to %.1f ps, enable path skew %.1f to %.1f ps, into it %s, hold %s" \
        "gate launch moved" $name $from $to $arrival_before $arrival_after $before $after \
        [expr {$into eq "" ? "none" : [format "%.1f ps" $into]}] [expr {$held eq "" ? "none" : [format "%.1f ps" $held]}]]
}
foreach entry $launch_kept {
    lassign $entry name before reason
    puts $out [format "%-28s %s: enable path skew %.1f ps; %s" "gate launch kept" $name $before $reason]
}
puts $out [format "%-28s %d of %d" "core chain cells sized" $core_sized $core_cells]
puts $out [format "%-28s %.1f to %.1f ps, middle %.1f before; aim %.1f, %.1f ps off after" "core_clk registers" \
    $core_least $core_most $core_middle_before [expr {575.0 - $flat_register_offset}] $core_gap]
puts $out [format "%-28s %d of %d" "lite chain cells sized" $chain_resized $chain_count]
puts $out [format "%-28s %.1f ps before, %.1f ps after sizing (core registers %.1f)" "lite_clk registers" \
    $lite_before $lite_after $top_mean]
puts $out [format "%-28s %.1f ps" "setup at SS before" $setup_before]
puts $out [format "%-28s %d" "router violations" $violations]
puts $out [clock_insertion_report core_clk SS]
puts $out [slack_report $corners]
close $out
puts [exec cat $report_file]

save_stage eco
source $::env(FLOW_DIR)/check.tcl
