# ============================================================================
# abstract.tcl  Abstract LEF and one corner's timing view
# ============================================================================

# The timing view is written from a copy of the constraints without
# set_driving_cell, which would otherwise add the driver's delay to every
# arc of the view. One corner is loaded per session, so that each view keeps
# its own clock-to-output.
set views $::env(FLOW_OUT)/abstract
file mkdir $views
set source [open $::env(FLOW_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set kept {}
foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        lappend kept $line
    }
}
set ::env(FLOW_SDC) $views/views.sdc
set copy [open $::env(FLOW_SDC) w]
puts $copy [join $kept \n]
close $copy

source $::env(FLOW_DIR)/setup.tcl
set name [[ord::get_db_block] getName]
set view [dict get {SS slow FF fast TT typical} $corner]

estimate_parasitics -placement
write_timing_model -library_name ${name}_$view -cell_name $name $views/${name}_$view.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
