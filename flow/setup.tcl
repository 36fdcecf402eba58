# ============================================================================
# setup.tcl  Views, design and constraints for one stage
# ============================================================================

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set level    $::env(FLOW_LEVEL)
set corner   [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVOURS) {
    set tag [dict get {RVT R LVT L SLVT SL} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# A stage loads one corner unless FLOW_CORNERS names several, as the stages
# from the clock tree on do for repair at the slow and the fast corner.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]
set corner  [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach view_corner $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach vt $::env(VT_FLAVOURS) {
        foreach group [list INVBUF_${vt}_${view_corner}_nldm_220122.lib.gz \
                            SIMPLE_${vt}_${view_corner}_nldm_211120.lib.gz \
                            AO_${vt}_${view_corner}_nldm_211120.lib.gz \
                            OA_${vt}_${view_corner}_nldm_211120.lib.gz \
                            SEQ_${vt}_${view_corner}_nldm_220123.lib] {
            read_liberty {*}$corner_args $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    set macro_libs [expr {$view_corner eq "FF" ? $::env(MACRO_LIBS_FAST) : $::env(MACRO_LIBS)}]
    foreach lib $macro_libs {
        read_liberty {*}$corner_args $lib
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
    read_db $::env(FLOW_INPUT)
} elseif {[file extension $::env(FLOW_INPUT)] eq ".def"} {
    read_def $::env(FLOW_INPUT)
} else {
    read_verilog $::env(FLOW_INPUT)
    link_design $::env(FLOW_TOP)
}

set_dont_use $::env(DONT_USE)

# The messages of the constraints are kept for the stage check, which fails
# on any object that they name and the design lacks.
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
puts -nonewline $sdc_messages

# Floorplan settings are read after the constraints, whose own variables may
# share their names (scan_inputs).
source $::env(FLOW_GEOMETRY)

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops any drop analysis
# on the top's mesh. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Settings of the tool that runs the stage, if it has any
if {[info exists ::env(FLOW_TOOL_SETUP)]} {
    source $::env(FLOW_TOOL_SETUP)
}

proc set_level_layers {} {
    set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
}
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_level_layers
}

# ----------------------------------------------------------------------------
# Saving a stage
# ----------------------------------------------------------------------------

proc save_stage {name} {
    set base $::env(FLOW_OUT)/$name
    write_db      $base.odb
    write_def     $base.def
    write_verilog $base.v
}
