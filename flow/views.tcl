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
