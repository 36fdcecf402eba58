# ============================================================================
# views.tcl  Routed block's timing view at one corner, or its abstract LEF
# ============================================================================

# FLOW_VIEW_PART is 'timing' or 'abstract'. Each corner's timing view is
# written in a session of its own from the routed netlist and the SPEF, which
# names its instances and nets as the netlist does. Read over the routed DEF,
# over a thousand of those names were not found in each session (run L11),
# so those wires carried no parasitics and some output arcs read short
# (out_beats[1] at 285 to 308 ps against 471.6 ps from the netlist). The
# abstract is written once, from the routed DEF.
set part $::env(FLOW_VIEW_PART)
if {$part ni {timing abstract}} {
    error "FLOW_VIEW_PART is '$part': 'timing' or 'abstract' expected"
}

# A driving cell on a clock port would count in every arc of the view, and
# one on a data port would count again behind the parent's own repeater, so
# the view is written from a copy of the constraints without set_driving_cell.
# Only one corner is loaded, so that each view keeps its own clock-to-output.
set views $::env(FLOW_VIEWS)
set work  $::env(FLOW_OUT)/views
file mkdir $work
set source [open $::env(FLOW_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
set ::env(FLOW_SDC) $work/constraints_$::env(FLOW_CORNER).sdc
set copy [open $::env(FLOW_SDC) w]
puts $copy [join $kept \n]
close $copy

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
set name [[ord::get_db_block] getName]

if {$part eq "abstract"} {
    if {[file extension $::env(FLOW_INPUT)] ne ".def"} {
        error "the abstract is written from the routed DEF, not $::env(FLOW_INPUT)"
    }
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    exit 0
}
if {[file extension $::env(FLOW_INPUT)] ne ".v"} {
    error "a timing view is written from the routed netlist, not $::env(FLOW_INPUT)"
}

# ----------------------------------------------------------------------------
# Timing view on extracted wires
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
# Every name in the SPEF must be found, or wires go without parasitics.
with_output_to_variable spef_messages { read_spef $::env(FLOW_SPEF) }
puts -nonewline $spef_messages
set unmatched [regexp -all -line {^\[WARNING STA-(1648|1650)\]} $spef_messages]
if {$unmatched > 0} {
    error "$unmatched instance or net names of $::env(FLOW_SPEF) are not in the design"
}
read_sdc $::env(FLOW_SDC)

# The view's arcs hold for the edge at the clock ports that they were
# written with, so each corner's edge (port and ps) comes from the make
# settings of the level. A port left out takes an ideal edge.
set edge_variable VIEW_CLOCK_EDGES_$corner
set clock_edges [expr {[info exists ::env($edge_variable)] ? $::env($edge_variable) : {}}]
foreach {port edge} $clock_edges {
    if {![llength [get_ports -quiet $port]]} {
        error "$edge_variable names $port, which is no port of $name"
    }
    set_input_transition $edge [get_ports $port]
}
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib

# ----------------------------------------------------------------------------
# Clock insertion at the real sinks
# ----------------------------------------------------------------------------

# The model's clock tree path arcs end at the clock pins of hardened blocks,
# whose own trees lie behind them. Their views state that part as clock tree
# path arcs of their own, which the latency report adds as internal latency,
# so each clock port's arcs are written again from that report.
proc latency_window {clock path} {
    report_clock_latency -include_internal_latency -clock $clock -digits 3 > $path
    set file [open $path r]
    set report [read $file]
    close $file
    set window {}
    foreach edge {rise fall} {
        set section [string first "$edge -> $edge" $report]
        if {$section < 0 ||
            ![regexp -start $section -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $report -> low high]} {
            error "no $edge latency of clock [get_name $clock] in the report:\n$report"
        }
        dict set window $edge [list $low $high]
    }
    return $window
}

# Start and end offsets of the body of the first group that opens with head
proc group_span {text head start} {
    if {![regexp -indices -start $start -- "${head}\\s*\\\{" $text opening]} {
        return {}
    }
    set index [expr {[lindex $opening 1] + 1}]
    set depth 1
    while {$depth > 0} {
        if {![regexp -indices -start $index {[{}]} $text brace]} {
            error "unbalanced braces in the view after offset [lindex $opening 0]"
        }
        set index [expr {[lindex $brace 0] + 1}]
        incr depth [expr {[string index $text [lindex $brace 0]] eq "\{" ? 1 : -1}]
    }
    return [list [expr {[lindex $opening 1] + 1}] [expr {$index - 2}]]
}

# The report derates as the constraints do, and the model's arcs are nominal
unset_timing_derate

set view_path $views/${name}_$corner.lib
set file [open $view_path r]
set text [read $file]
close $file

foreach clock [get_clocks *] {
    set ports [get_property $clock sources]
    if {[llength $ports] != 1 || ![llength [get_ports -quiet [get_full_name $ports]]]} {
        continue
    }
    set port [get_full_name $ports]
    set pin_span [group_span $text "pin\\(\"$port\"\\)" 0]
    if {$pin_span eq ""} {
        error "$view_path: no pin $port"
    }
    lassign $pin_span pin_start pin_end
    set window [latency_window $clock $work/latency_${corner}_[get_name $clock].txt]
    set body [string range $text $pin_start $pin_end]
    set written 0
    set start 0
    while {[set span [group_span $body {timing\(\)} $start]] ne ""} {
        lassign $span timing_start timing_end
        set timing [string range $body $timing_start $timing_end]
        if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $timing -> bound]} {
            set at [expr {$bound eq "min" ? 0 : 1}]
            foreach edge {rise fall} {
                set value [format %.3f [lindex [dict get $window $edge] $at]]
                if {![regsub "(cell_${edge}\\(scalar\\)\\s*\\\{\\s*values\\(\")\[^\"\]*(\"\\);)" $timing "\\1$value\\2" timing]} {
                    error "$view_path: $port has no scalar cell_$edge in its ${bound}_clock_tree_path arc"
                }
            }
            puts "clock tree path $bound at $port: rise [format %.1f [lindex [dict get $window rise] $at]],\
                  fall [format %.1f [lindex [dict get $window fall] $at]] ps"
            set body [string replace $body $timing_start $timing_end $timing]
            set timing_end [expr {$timing_start + [string length $timing] - 1}]
            incr written
        }
        set start [expr {$timing_end + 2}]
    }
    if {$written != 2} {
        error "$view_path: $port has $written clock tree path arcs, two expected"
    }
    set text [string replace $text $pin_start $pin_end $body]
}

set file [open $view_path w]
puts -nonewline $file $text
close $file
