# ============================================================================
# clock_tree.tcl  Clock arrival and skew at every sink, both levels
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set clock_name [require_env CLOCK_TREE_CLOCK]
set side_clock [expr {[info exists ::env(CLOCK_TREE_SIDE_CLOCK)] ? $::env(CLOCK_TREE_SIDE_CLOCK) : ""}]
set phy_clock  [expr {[info exists ::env(CLOCK_TREE_PHY_CLOCK)] ? $::env(CLOCK_TREE_PHY_CLOCK) : ""}]
lassign [require_env CLOCK_TREE_WINDOW] window_low window_high

# Paths that one search may return, far above any group's count
set group_cap 100000000

if {![llength [get_clocks -quiet $clock_name]]} {
    error "no clock $clock_name in [file tail $sdc]"
}
if {$side_clock ne "" && ![llength [get_clocks -quiet $side_clock]]} {
    error "no clock $side_clock in [file tail $sdc]"
}

proc ps {value} {
    return [format %.1f $value]
}

proc stats {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc outside_count {values low high} {
    set count 0
    foreach value $values {
        if {$value < $low || $value > $high} {
            incr count
        }
    }
    return $count
}

proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        error "[get_full_name $pin]: no $property ($value)"
    }
    return $value
}

proc reached_by {pin clock_name} {
    return [expr {$clock_name in [lmap clock [get_property $pin clocks] { get_full_name $clock }]}]
}

# ----------------------------------------------------------------------------
# PHY
# ----------------------------------------------------------------------------

# Bodies of the Liberty groups that open with the head pattern
proc liberty_groups {text head} {
    set bodies {}
    set start 0
    while {[regexp -indices -start $start -- "${head}\\s*\\\{" $text opening]} {
        set body_start [expr {[lindex $opening 1] + 1}]
        set index $body_start
        set depth 1
        while {$depth > 0} {
            if {![regexp -indices -start $index {[{}]} $text brace]} {
                error "unbalanced braces after '[string range $text [lindex $opening 0] [lindex $opening 0]+40]'"
            }
            set index [expr {[lindex $brace 0] + 1}]
            incr depth [expr {[string index $text [lindex $brace 0]] eq "\{" ? 1 : -1}]
        }
        lappend bodies [string range $text $body_start [expr {$index - 2}]]
        set start $index
    }
    return $bodies
}

# Clock tree delay behind a macro's clock pin, as its view states it, in ps
proc view_insertion {cell_name pin_name timing_type} {
    set lib_cell [lindex [get_lib_cells -quiet */$cell_name] 0]
    if {$lib_cell eq ""} {
        error "no Liberty view of $cell_name"
    }
    set path [get_property $lib_cell filename]
    set file [open $path rb]
    set text [read $file]
    close $file
    if {[string match *.gz $path]} {
        set text [zlib gunzip $text]
    }
    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} {
        error "$path: time unit is neither 1ps nor 1ns"
    }
    set cells [liberty_groups $text "cell\\s*\\(\\s*\"?$cell_name\"?\\s*\\)"]
    set pins [liberty_groups [lindex $cells 0] "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)"]
    if {[llength $cells] != 1 || [llength $pins] != 1} {
        error "$path: no single pin $pin_name in cell $cell_name"
    }
    set values {}
    foreach timing [liberty_groups [lindex $pins 0] {timing\s*\(\s*\)}] {
        if {[regexp "timing_type\\s*:\\s*\"?${timing_type}\[\";\\s\]" $timing] &&
            [regexp {cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $timing -> value]} {
            lappend values [string trim $value]
        }
    }
    if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
        error "$path: $cell_name/$pin_name has no single scalar rise value of $timing_type"
    }
    return [expr {[lindex $values 0] * ($unit eq "ns" ? 1000.0 : 1.0)}]
}

# The PHY's flops lie behind its clock pin by the insertion of its view for
# the corner. The timer does not carry it in the pin's latency, so it is
# added here without a derate, as the timer's internal latency is.
set phy_pins {}
set phy_cells {}
set insertion {max 0.0 min 0.0}
if {$phy_clock ne ""} {
    lassign [split $phy_clock /] phy_cell_name phy_pin_name
    set phy_cells [get_cells -quiet -hierarchical -filter "ref_name == $phy_cell_name"]
    if {![llength $phy_cells]} {
        error "$design holds no instance of $phy_cell_name"
    }
    foreach cell $phy_cells {
        set pin [get_pins [get_full_name $cell]/$phy_pin_name]
        if {![reached_by $pin $clock_name]} {
            error "$clock_name does not reach [get_full_name $pin]"
        }
        lappend phy_pins $pin
    }
    set insertion [dict create \
        max [view_insertion $phy_cell_name $phy_pin_name max_clock_tree_path] \
        min [view_insertion $phy_cell_name $phy_pin_name min_clock_tree_path]]
}
set phy_names [lmap pin $phy_pins { get_full_name $pin }]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every clock pin of a register or macro that the clock reaches. A flop has
# one. A register file has a read and a write clock, and all_registers gives
# only the first, so cells with several clock inputs are expanded by hand.
proc clock_ports {cell} {
    global clock_ports
    set reference [get_property $cell ref_name]
    if {![info exists clock_ports($reference)]} {
        set clock_ports($reference) {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend clock_ports($reference) [get_property $pin name]
            }
        }
    }
    return $clock_ports($reference)
}

proc clock_sinks {clock_name} {
    set pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        if {[llength [clock_ports [get_cells -of_objects $pin]]] == 1 && [reached_by $pin $clock_name]} {
            lappend pins $pin
        }
    }
    foreach cell [all_registers -clock $clock_name -cells] {
        set ports [clock_ports $cell]
        if {[llength $ports] < 2} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin name] in $ports && [reached_by $pin $clock_name]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

set sinks [clock_sinks $clock_name]
if {![llength $sinks]} {
    error "$clock_name reaches no register or macro clock pin"
}
foreach name $phy_names {
    if {$name ni [lmap pin $sinks { get_full_name $pin }]} {
        error "$name is no sink of $clock_name"
    }
}

# ----------------------------------------------------------------------------
# Path skew
# ----------------------------------------------------------------------------

# Skew is taken between clock pins, so the constraints' uncertainty is
# lifted. Their derates stay as read.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

proc data_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# {skew launch capture} of every path from one launch clock pin to the
# targets, one path an endpoint, since the pair fixes the skew. The PHY's
# insertion is added at its pin, taken late on the launch side for setup and
# early for hold, and the other way on the capture side.
proc launched_skews {launch targets check} {
    global phy_names insertion group_cap
    set side         [expr {$check eq "setup" ? "max" : "min"}]
    set capture_side [expr {$check eq "setup" ? "min" : "max"}]
    set launch_name [get_full_name $launch]
    set found {}
    foreach path_end [find_timing_paths -from $launch -to $targets -path_delay $side \
                          -group_path_count $group_cap -endpoint_path_count 1] {
        if {[get_property [get_property $path_end endpoint] is_port]} continue
        set capture [get_full_name [get_property $path_end endpoint_clock_pin]]
        set skew [expr {[$path_end clk_skew] * 1e12}]
        if {$launch_name in $phy_names} {
            set skew [expr {$skew + [dict get $insertion $side]}]
        }
        if {$capture in $phy_names} {
            set skew [expr {$skew - [dict get $insertion $capture_side]}]
        }
        lappend found [list $skew $launch_name $capture]
    }
    return $found
}

proc largest {skews} {
    set worst {}
    foreach entry $skews {
        if {![llength $worst] || abs([lindex $entry 0]) > abs([lindex $worst 0])} {
            set worst $entry
        }
    }
    return $worst
}

# The timer's largest skew over every pair of the clock's registers that a
# path joins, as {skew launch capture}. Every clock is reported and the
# clock's own block read, because OpenSTA's command fails on -clocks.
proc timer_skew {clock_name check} {
    set text [tool_text report_clock_skew -$check -digits 3]
    set parts {}
    set block ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)\s*$} $line -> block]} {
            continue
        }
        if {$block ne $clock_name} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+) source latency (\S+) [\^v]\s*$} $line -> value pin]} {
            dict set parts source $value
            dict set parts launch $pin
        } elseif {[regexp {^\s*(-?[0-9.]+) target latency (\S+) [\^v]\s*$} $line -> value pin]} {
            dict set parts target $value
            dict set parts capture $pin
        } elseif {[regexp {^\s*(-?[0-9.]+) CRPR\s*$} $line -> value]} {
            dict set parts crpr $value
        } elseif {[regexp {^\s*(-?[0-9.]+) clock uncertainty\s*$} $line -> value]} {
            if {$value != 0} {
                error "report_clock_skew counts $value of uncertainty"
            }
        } elseif {[regexp "^\\s*(-?\[0-9.\]+) $check skew\\s*\$" $line -> value]} {
            dict set parts skew $value
        }
    }
    foreach key {source target crpr skew launch capture} {
        if {![dict exists $parts $key]} {
            error "no $key in the $check skew report of $clock_name: $text"
        }
    }
    if {abs([dict get $parts source] + [dict get $parts target] + [dict get $parts crpr] - [dict get $parts skew]) > 0.01} {
        error "the $check skew report of $clock_name does not add up: $text"
    }
    return [list [dict get $parts skew] [dict get $parts launch] [dict get $parts capture]]
}

# Launch pins of the paths at the PHY's data pins, and of those into the
# side clock's registers, from the fan-in of those pins
set clocks_timed [concat $clock_name $side_clock]
set phy_launches {}
if {[llength $phy_pins]} {
    set phy_data_pins [data_pins $phy_cells]
    foreach pin [get_fanin -to $phy_data_pins -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        foreach clock $clocks_timed {
            if {[reached_by $pin $clock]} {
                lappend phy_launches $pin
                break
            }
        }
    }
}
set side_launches {}
set main_launches {}
if {$side_clock ne ""} {
    set side_sinks [clock_sinks $side_clock]
    if {![llength $side_sinks]} {
        error "$side_clock reaches no register or macro clock pin"
    }
    foreach pin $side_sinks {
        if {[reached_by $pin $clock_name]} {
            error "[get_full_name $pin] is reached by both $clock_name and $side_clock"
        }
        lappend side_launches $pin
    }
    set side_data_pins [data_pins [lsort -unique [lmap pin $side_sinks { get_cells -of_objects $pin }]]]
    foreach pin [get_fanin -to $side_data_pins -startpoints_only -flat] {
        if {![get_property $pin is_port] && [reached_by $pin $clock_name] && [get_full_name $pin] ni $phy_names} {
            lappend main_launches $pin
        }
    }
}

# Paths at the PHY's clock pin and between the two clocks, before any arc is
# cut
set rows {}
set path_counts {}
foreach check {setup hold} {
    if {[llength $phy_pins]} {
        set skews {}
        foreach pin $phy_pins {
            lappend skews {*}[launched_skews $pin [get_clocks $clocks_timed] $check]
        }
        foreach pin $phy_launches {
            foreach entry [launched_skews $pin $phy_data_pins $check] {
                if {[lindex $entry 2] in $phy_names} {
                    lappend skews $entry
                }
            }
        }
        if {![llength $skews]} {
            error "no $check path starts or ends at [join $phy_names]"
        }
        dict set rows $check phy [largest $skews]
        dict set path_counts $check phy [llength $skews]
    }

    if {$side_clock ne ""} {
        set crossing 0
        foreach {from to launches} [list $clock_name $side_clock $main_launches $side_clock $clock_name $side_launches] {
            set skews {}
            foreach pin $launches {
                foreach entry [launched_skews $pin [get_clocks $to] $check] {
                    if {[lindex $entry 2] ni $phy_names} {
                        lappend skews $entry
                    }
                }
            }
            dict set rows $check "$from>$to" [largest $skews]
            dict set path_counts $check "$from>$to" [llength $skews]
            incr crossing [llength $skews]
        }
        if {!$crossing} {
            error "no $check path joins $clock_name and $side_clock"
        }
    }
}

# The clock's own pairs from the timer, with the PHY's checks and launches
# cut, since its rows above carry them with the insertion. Then once more
# with the clock gates' enable checks cut too, to show what the gates add.
set gate_arcs {}
foreach cell [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"] {
    set clocks {}
    set enables {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend clocks [get_property $pin name]
        } else {
            lappend enables [get_property $pin name]
        }
    }
    foreach from $clocks {
        foreach to $enables {
            lappend gate_arcs [list $from $to $cell]
        }
    }
}
foreach cell $phy_cells {
    set_disable_timing -from $phy_pin_name $cell
}
foreach check {setup hold} {
    dict set rows $check $clock_name [timer_skew $clock_name $check]
}
foreach arc $gate_arcs {
    set_disable_timing -from [lindex $arc 0] -to [lindex $arc 1] [lindex $arc 2]
}
foreach check {setup hold} {
    dict set rows $check no_gates [timer_skew $clock_name $check]
}
foreach arc $gate_arcs {
    unset_disable_timing -from [lindex $arc 0] -to [lindex $arc 1] [lindex $arc 2]
}
foreach cell $phy_cells {
    unset_disable_timing -from $phy_pin_name $cell
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# At the slow corner only: early and late with the plan's 5% derates for the
# old bound, then nominal with every derate lifted
if {$corner eq "SS"} {
    set offset_of {}
    foreach name $phy_names {
        dict set offset_of $name 1
    }

    set derate_early 0.95
    set derate_late  1.05
    set_timing_derate -early $derate_early
    set_timing_derate -late  $derate_late
    set early {}
    set late {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set at_phy [dict exists $offset_of $name]
        dict set early $name [expr {[arrival $pin arrival_min_rise] + $at_phy * [dict get $insertion min] * $derate_early}]
        dict set late  $name [expr {[arrival $pin arrival_max_rise] + $at_phy * [dict get $insertion max] * $derate_late}]
    }

    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    set nominal {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set at_phy [dict exists $offset_of $name]
        dict set nominal $name [expr {[arrival $pin arrival_max_rise] + $at_phy * [dict get $insertion max]}]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

out "check       clock tree"
out "clock       $clock_name"
out "side        [expr {$side_clock eq "" ? "none" : $side_clock}]"
out "window      [ps $window_low] [ps $window_high]"
if {[llength $phy_pins]} {
    foreach name $phy_names {
        out "insertion   $name  early [ps [dict get $insertion min]]  late [ps [dict get $insertion max]]"
    }
} else {
    out "insertion   none"
}

if {$corner eq "SS"} {
    # Group of each sink: the macro's cell, else the lane that holds it, else
    # the level itself
    set groups {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[llength [clock_ports $cell]] > 1} {
            set group [get_property $cell ref_name]
        } else {
            set group $design
            foreach lane $lanes {
                if {[string first "$lane/" $name] == 0} {
                    set group $lane
                    break
                }
            }
        }
        dict lappend groups $group $name
    }

    out "== groups"
    out [format "%-22s %7s %8s %8s %8s %8s %8s %8s" group sinks min mean max early late outside]
    foreach group [lsort -dictionary [dict keys $groups]] {
        set names [dict get $groups $group]
        set values [lmap name $names { dict get $nominal $name }]
        lassign [stats $values] low mean high
        out [format "%-22s %7d %8s %8s %8s %8s %8s %8d" $group [llength $names] [ps $low] [ps $mean] [ps $high] \
                 [ps [tcl::mathfunc::min {*}[lmap name $names { dict get $early $name }]]] \
                 [ps [tcl::mathfunc::max {*}[lmap name $names { dict get $late $name }]]] \
                 [outside_count $values $window_low $window_high]]
    }

    set names [dict keys $nominal]
    set values [dict values $nominal]
    lassign [stats $values] low mean high
    set first_name [lindex $names 0]
    set last_name  [lindex $names 0]
    set earliest_name [lindex $names 0]
    set latest_name   [lindex $names 0]
    foreach name $names {
        if {[dict get $nominal $name] < [dict get $nominal $first_name]} {
            set first_name $name
        }
        if {[dict get $nominal $name] > [dict get $nominal $last_name]} {
            set last_name $name
        }
        if {[dict get $early $name] < [dict get $early $earliest_name]} {
            set earliest_name $name
        }
        if {[dict get $late $name] > [dict get $late $latest_name]} {
            set latest_name $name
        }
    }

    out "== global"
    out "sinks       [llength $names]"
    out "nominal     min [ps $low]  mean [ps $mean]  max [ps $high]"
    out "first       [ps [dict get $nominal $first_name]]  $first_name"
    out "last        [ps [dict get $nominal $last_name]]  $last_name"
    out "skew        [ps [expr {$high - $low}]]"
    out "outside     [outside_count $values $window_low $window_high]"

    out "== bound"
    out "derates     early $derate_early  late $derate_late"
    out "earliest    [ps [dict get $early $earliest_name]]  $earliest_name"
    out "latest      [ps [dict get $late $latest_name]]  $latest_name"
    out "bound       [ps [expr {[dict get $late $latest_name] - [dict get $early $earliest_name]}]]"
}

set row_names [list $clock_name no_gates]
if {[llength $phy_pins]} {
    lappend row_names phy
}
if {$side_clock ne ""} {
    lappend row_names "$clock_name>$side_clock" "$side_clock>$clock_name"
}
foreach check {setup hold} {
    out "== paths $check"
    set worst {}
    foreach row $row_names {
        set entry [dict get $rows $check $row]
        set count [expr {[dict exists $path_counts $check $row] ? [dict get $path_counts $check $row] : "timer"}]
        if {![llength $entry]} {
            out [format "%-22s %8s %8s" $row none $count]
            continue
        }
        lassign $entry skew launch capture
        out [format "%-22s %8s %8s  %s  %s" $row [ps $skew] $count $launch $capture]
        if {$row ne "no_gates" && (![llength $worst] || abs($skew) > abs([lindex $worst 1]))} {
            set worst [list $row $skew]
        }
    }
    out [format "%-22s %8s  %s" worst [ps [lindex $worst 1]] [lindex $worst 0]]
}

write_report
