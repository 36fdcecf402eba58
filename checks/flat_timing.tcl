# ============================================================================
# flat_timing.tcl  Setup or hold slack across both levels, one corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

set side  [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set phy_cell      d2d_phy
set phy_clock     clk
set phy_transmit  tx_*
set boundary_rows 10

out "check       $check"

# Tool text goes into the report indented, so that a reader of the figures
# can pass over it.
proc out_text {text} {
    foreach line [split [string trimright $text] \n] {
        out "    $line"
    }
}

proc slack_text {value} {
    return [format %.2f $value]
}

# Path ends with a negative slack among those found
proc failing_count {path_ends} {
    set count 0
    foreach path_end $path_ends {
        if {[get_property $path_end slack] < 0} {
            incr count
        }
    }
    return $count
}

proc sorted_by_slack {path_ends} {
    set keyed [lmap path_end $path_ends { list [get_property $path_end slack] $path_end }]
    return [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The standalone timer mixes its warnings into the text. They are kept in
# the report as tool text.
proc tool_warning {line} {
    if {[regexp {^Warning( \d+)?:} $line]} {
        out "    $line"
        return 1
    }
    return 0
}

set group_text [tool_text report_checks -path_delay $side -format slack_only]
set groups {}
foreach line [split $group_text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Group* $line] || [regexp {^-+$} $line] || [tool_warning $line]} continue
    if {![regexp {^(.*\S)\s+(-?[0-9.]+)$} $line -> group worst]} {
        error "cannot read the group line '$line'"
    }
    dict set groups $group [list $worst 0.0 0]
}
if {![dict size $groups]} {
    error "no path group has a $check path"
}

# One row for each failing endpoint, under its group's heading
set failing_text [tool_text report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 \
                      -endpoint_path_count 1 -format end -no_line_splits]
set group ""
foreach line [split $failing_text \n] {
    set line [string trim $line]
    if {$line in {"" "No paths found."} || [regexp {^-+$} $line] || [regexp {^(Required|Endpoint)\s} $line] ||
        [tool_warning $line]} continue
    if {[regexp {^\S+ group (.+)$} $line -> group]} {
        if {![dict exists $groups $group]} {
            error "failing paths in group '$group', which has no worst slack"
        }
        continue
    }
    if {![regexp {^\S+(?: \([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack verdict]} {
        error "cannot read the endpoint line '$line'"
    }
    if {$group eq ""} {
        error "endpoint line before any group: '$line'"
    }
    if {$verdict eq "VIOLATED"} {
        lassign [dict get $groups $group] worst total count
        dict set groups $group [list $worst [expr {$total + $slack}] [expr {$count + 1}]]
    }
}

out "== groups"
out [format "%-16s %12s %14s %8s" group worst tns failing]
set failing_total 0
dict for {group figures} $groups {
    lassign $figures worst total count
    out [format "%-16s %12s %14s %8d" [string map {" " _} $group] [slack_text $worst] [slack_text $total] $count]
    incr failing_total $count
}
out [format "%-16s %12s %14s %8d" total "" "" $failing_total]

# ----------------------------------------------------------------------------
# Lane boundary
# ----------------------------------------------------------------------------

# Paths that enter a lane through its input pins and paths that leave it
# through its output pins. A path from one lane to another counts in both.
if {!$lane_only} {
    set crossings [dict create \
        "top to lane" [get_pins -of_objects $lane_cells -filter "direction == input"] \
        "lane to top" [get_pins -of_objects $lane_cells -filter "direction == output"]]

    dict for {direction pins} $crossings {
        out "== boundary $direction"
        set found [find_timing_paths -through $pins -path_delay $side \
                       -group_path_count $boundary_rows -endpoint_path_count 1]
        set failing [find_timing_paths -through $pins -path_delay $side -slack_max 0 \
                         -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $found]} {
            out "worst       none"
            out "failing     0"
            continue
        }
        set found [lrange [sorted_by_slack $found] 0 [expr {$boundary_rows - 1}]]
        out "worst       [slack_text [get_property [lindex $found 0] slack]]"
        out "failing     [failing_count $failing]"
        foreach path_end $found {
            out [format "path %10s  %s -> %s" [slack_text [get_property $path_end slack]] \
                     [get_full_name [get_property $path_end startpoint]] \
                     [get_full_name [get_property $path_end endpoint]]]
        }
        out_text [tool_text report_checks -path_delay $side -through $pins \
                      -to [get_property [lindex $found 0] endpoint] -format full_clock_expanded \
                      -fields {slew cap} -digits 1]
    }
}

# ----------------------------------------------------------------------------
# PHY pins
# ----------------------------------------------------------------------------

# Transmit checks lie at the PHY's own input pins. Receive paths start at
# its clock pin and end at the top's registers.
if {!$lane_only} {
    set phy [get_cells -filter "ref_name == $phy_cell" *]
    if {[llength $phy] != 1} {
        error "[llength $phy] instances of $phy_cell, not one"
    }
    set phy_name [get_full_name $phy]
    set transmit_pins {}
    foreach pin [get_pins -of_objects $phy -filter "direction == input"] {
        if {[string match $phy_transmit [get_property $pin name]]} {
            lappend transmit_pins $pin
        }
    }
    if {![llength $transmit_pins]} {
        error "$phy_name has no input pin $phy_transmit"
    }
    set clock_pin [get_pins -of_objects $phy -filter "name == $phy_clock"]
    if {[llength $clock_pin] != 1} {
        error "$phy_name has no pin $phy_clock"
    }

    out "== phy"
    out "instance    $phy_name"
    set checks [dict create \
        transmit [list -to $transmit_pins] \
        receive  [list -from $clock_pin]]
    set worst_paths {}
    dict for {name selection} $checks {
        set found [find_timing_paths {*}$selection -path_delay $side \
                       -group_path_count 1000000 -endpoint_path_count 1]
        if {![llength $found]} {
            out [format "%-11s worst none  failing 0  endpoints 0" $name]
            continue
        }
        set found [sorted_by_slack $found]
        set endpoint [get_property [lindex $found 0] endpoint]
        out [format "%-11s worst %s  failing %d  endpoints %d" $name \
                 [slack_text [get_property [lindex $found 0] slack]] [failing_count $found] [llength $found]]
        lappend worst_paths [expr {$name eq "receive" ? [list -from $clock_pin -to $endpoint] : [list -to $endpoint]}]
    }
    foreach selection $worst_paths {
        out_text [tool_text report_checks -path_delay $side {*}$selection -format full_clock_expanded \
                      -fields {slew cap} -digits 1]
    }
}

write_report
