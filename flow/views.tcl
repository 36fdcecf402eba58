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

# The top's leaf buffers reach the lane's clock pin with a 26 ps edge at SS
# (run T9). With an ideal edge the view's insertion came out 20 ps short of
# the lane's in flat timing, and the top's tree, balanced to the view, left
# the lanes late (run T11). The transition adds no delay of a driver.
set clock_edge [dict get {SS 26 TT 18 FF 13} $corner]
set_input_transition $clock_edge [get_ports core_clk]
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract, once
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
