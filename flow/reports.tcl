# ============================================================================
# reports.tcl  Clock insertion and slack figures by corner
# ============================================================================

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

# Arrival of the rising edge at one pin and scene, midway between early and
# late as the port budgets count it; empty where the clock does not arrive.
proc clock_arrival {clock pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

# Sinks by kind (register, macro, gate), each a list of {pin arrival}. A
# register of the clock's own that it does not reach is an error, because the
# insertion figures would then leave it out. A macro's clock pin counts where
# this clock arrives, since a block may take several clocks.
proc clock_sinks {clock scene} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
        if {[$master isBlock]} {
            continue
        }
        set arrival [clock_arrival $clock $pin $scene]
        if {$arrival eq ""} {
            error "no arrival of $clock at [get_full_name $pin]"
        }
        dict lappend sinks register [list [get_full_name $pin] $arrival]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
                if {![get_property $pin is_clock]} {
                    continue
                }
                set arrival [clock_arrival $clock $pin $scene]
                if {$arrival ne ""} {
                    dict lappend sinks macro [list [get_full_name $pin] $arrival]
                }
            }
        } elseif {[string match ICG* [$master getName]]} {
            set pin [get_pins [$inst getName]/CLK]
            set arrival [clock_arrival $clock $pin $scene]
            if {$arrival ne ""} {
                dict lappend sinks gate [list [get_full_name $pin] $arrival]
            }
        }
    }
    return $sinks
}

proc arrival_figures {entries} {
    set times [lsort -real [lmap entry $entries {lindex $entry 1}]]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [llength $times] [lindex $times 0] $mean [lindex $times end]
}

# Insertion table of one scene: count, least, mean and most arrival of each
# kind, and the spread over registers and macro pins together, which is the
# skew that the top must add its own to. At the top the macro pins are the
# lanes' and the PHY's, whose own insertion comes on top.
proc clock_insertion_report {clock scene} {
    set sinks [clock_sinks $clock $scene]
    set lines [list [format "%-24s %7s %8s %8s %8s" "$clock at $scene" count least mean most]]
    set balanced {}
    foreach kind {register macro gate} {
        if {![dict exists $sinks $kind]} {
            continue
        }
        lassign [arrival_figures [dict get $sinks $kind]] count least mean most
        lappend lines [format "%-24s %7d %8.1f %8.1f %8.1f" $kind $count $least $mean $most]
        if {$kind ne "gate"} {
            lappend balanced {*}[dict get $sinks $kind]
        }
    }
    lassign [arrival_figures $balanced] count least mean most
    lappend lines [format "%-24s %7d %8.1f %8.1f %8.1f" "registers and macros" $count $least $mean $most]
    lappend lines [format "%-24s %7s %8.1f" "spread" "" [expr {$most - $least}]]
    return [join $lines \n]
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints of one side (max
# for setup, min for hold) at one scene, over all endpoints or those that
# the further arguments of report_checks keep.
proc slack_figures {side scene args} {
    with_output_to_variable text {
        report_checks -scenes $scene -path_delay $side -format end -no_line_splits \
            -group_path_count 1000000 -endpoint_path_count 1 {*}$args
    }
    set worst {}
    set total 0.0
    set failing 0
    foreach line [split $text \n] {
        if {![regexp {\((MET|VIOLATED)\)\s*$} $line]} {
            continue
        }
        if {![regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required actual slack]} {
            error "unread line of the $side report at $scene: $line"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} {
        error "no $side path at $scene"
    }
    list $worst $total $failing
}

proc slack_report {scenes} {
    set lines [list [format "%-8s %-6s %10s %12s %8s" scene check worst total failing]]
    foreach scene $scenes {
        foreach {side check} {max setup min hold} {
            lassign [slack_figures $side $scene] worst total failing
            lappend lines [format "%-8s %-6s %10.1f %12.1f %8d" $scene $check $worst $total $failing]
        }
    }
    return [join $lines \n]
}
