# ============================================================================
# views.tcl  Routed lane's abstract LEF and one corner's Liberty
# ============================================================================

# A driving cell on the clock port would count in every arc of the view, and
# one on a data port would count again behind the top's own repeater, so the
# view is written from a copy of the constraints without set_driving_cell.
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

# ----------------------------------------------------------------------------
# Timing view on extracted wires
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract, once
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
