# ============================================================================
# clock_tree.tcl  Clock arrival and skew at every sink, both levels
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set clock_name [require_env CLOCK_TREE_CLOCK]
set side_clock [expr {[info exists ::env(CLOCK_TREE_SIDE_CLOCK)] ? $::env(CLOCK_TREE_SIDE_CLOCK) : ""}]
lassign [require_env CLOCK_TREE_WINDOW] window_low window_high
set derate_early 0.95
set derate_late  1.05

# The PHY's own flops lie 120 ps behind its clock pin. That delay is the
# PHY's cells, so it takes the same derates as the rest of the tree.
set internal_insertion [dict create d2d_phy 120.0]

if {![llength [get_clocks -quiet $clock_name]]} {
    error "no clock $clock_name in [file tail $sdc]"
}

proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e9} {
        error "[get_full_name $pin]: no $property ($value)"
    }
    return $value
}

proc stats {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc ps {value} {
    return [format %.1f $value]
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

proc reached_by {pin clock_name} {
    return [expr {$clock_name in [lmap clock [get_property $pin clocks] { get_full_name $clock }]}]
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

# Pins of the side clock's registers that launch to or capture from the
# main clock's registers
proc exchanging_sinks {side main} {
    set cells {}
    set launched [find_timing_paths -from [get_clocks $side] -to [get_clocks $main] \
                      -group_path_count 1000000 -endpoint_path_count 50 -unique_paths_to_endpoint]
    foreach path_end $launched {
        set pin [get_property $path_end startpoint]
        if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            dict set cells [get_full_name $cell] $cell
        }
    }
    set captured [find_timing_paths -from [get_clocks $main] -to [get_clocks $side] \
                      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $captured {
        set pin [get_property $path_end endpoint]
        if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            dict set cells [get_full_name $cell] $cell
        }
    }
    set pins {}
    dict for {name cell} $cells {
        set ports [clock_ports $cell]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin name] in $ports && [reached_by $pin $side]} {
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

set side_sinks {}
if {$side_clock ne ""} {
    if {![llength [get_clocks -quiet $side_clock]]} {
        error "no clock $side_clock in [file tail $sdc]"
    }
    set side_sinks [exchanging_sinks $side_clock $clock_name]
}

# Group of each sink: the macro's cell, else the lane that holds it, else
# the level itself
set groups {}
set offset_of {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[llength [clock_ports $cell]] > 1} {
        set group $reference
    } else {
        set group $design
        foreach lane $lanes {
            if {[string first "$lane/" $name] == 0} {
                set group $lane
                break
            }
        }
    }
    dict lappend groups $group $pin
    dict set offset_of $name [expr {[dict exists $internal_insertion $reference] ? [dict get $internal_insertion $reference] : 0.0}]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Nominal first, with the constraints' derates lifted, then early and late
# with the plan's derates on cells and wires alike
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set nominal {}
foreach pin [concat $sinks $side_sinks] {
    set name [get_full_name $pin]
    set offset [expr {[dict exists $offset_of $name] ? [dict get $offset_of $name] : 0.0}]
    dict set nominal $name [expr {[arrival $pin arrival_max_rise] + $offset}]
}

set_timing_derate -early $derate_early
set_timing_derate -late  $derate_late
set early {}
set late {}
foreach pin [concat $sinks $side_sinks] {
    set name [get_full_name $pin]
    set offset [expr {[dict exists $offset_of $name] ? [dict get $offset_of $name] : 0.0}]
    dict set early $name [expr {[arrival $pin arrival_min_rise] + $offset * $derate_early}]
    dict set late  $name [expr {[arrival $pin arrival_max_rise] + $offset * $derate_late}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

out "check       clock tree"
out "clock       $clock_name"
out "derates     early $derate_early  late $derate_late"
out "window      [ps $window_low] [ps $window_high]"

out "== groups"
out [format "%-22s %7s %8s %8s %8s %8s %8s %8s" group sinks min mean max early late outside]
foreach group [lsort -dictionary [dict keys $groups]] {
    set names [lmap pin [dict get $groups $group] { get_full_name $pin }]
    set values [lmap name $names { dict get $nominal $name }]
    lassign [stats $values] low mean high
    out [format "%-22s %7d %8s %8s %8s %8s %8s %8d" $group [llength $names] [ps $low] [ps $mean] [ps $high] \
             [ps [tcl::mathfunc::min {*}[lmap name $names { dict get $early $name }]]] \
             [ps [tcl::mathfunc::max {*}[lmap name $names { dict get $late $name }]]] \
             [outside_count $values $window_low $window_high]]
}

set names [lmap pin $sinks { get_full_name $pin }]
set values [lmap name $names { dict get $nominal $name }]
lassign [stats $values] low mean high
set earliest_name [lindex $names 0]
set latest_name   [lindex $names 0]
foreach name $names {
    if {[dict get $early $name] < [dict get $early $earliest_name]} {
        set earliest_name $name
    }
    if {[dict get $late $name] > [dict get $late $latest_name]} {
        set latest_name $name
    }
}
set earliest [dict get $early $earliest_name]
set latest   [dict get $late $latest_name]

out "== sinks"
out "sinks       [llength $names]"
out "nominal     min [ps $low]  mean [ps $mean]  max [ps $high]"
out "earliest    [ps $earliest]  $earliest_name"
out "latest      [ps $latest]  $latest_name"
out "skew        [ps [expr {$latest - $earliest}]]"
out "outside     [outside_count $values $window_low $window_high]"

out "== side"
if {$side_clock eq ""} {
    out "clock       none"
} else {
    out "clock       $side_clock"
    out "registers   [llength $side_sinks]"
    if {[llength $side_sinks]} {
        set side_names [lmap pin $side_sinks { get_full_name $pin }]
        lassign [stats [lmap name $side_names { dict get $nominal $name }]] side_low side_mean side_high
        set side_early [tcl::mathfunc::min {*}[lmap name $side_names { dict get $early $name }]]
        set side_late  [tcl::mathfunc::max {*}[lmap name $side_names { dict get $late $name }]]
        out "nominal     min [ps $side_low]  mean [ps $side_mean]  max [ps $side_high]"
        out "offset      min [ps [expr {$side_low - $mean}]]  max [ps [expr {$side_high - $mean}]]"
        out "skew        [ps [expr {max($side_late - $earliest, $latest - $side_early)}]]"
    }
}

write_report
