# ============================================================================
# grid_drop.tcl  Static drop of the top's grid before placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# Sign-off's resistance for M8 and M9, which the kit's wire table leaves out
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

# The top's own cells are not placed yet. Each lane draws the power of its
# last sign-off run and the PHY the current of its datasheet, which is where
# the grid is weakest.
set block [ord::get_db_block]
set loads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $grid_loads $master]} {
        set power [expr {[dict get $grid_loads $master] / 1000.0}]
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        lappend loads [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The bump list is sign-off's: points on the M9 straps under each pad.
set sources_text [read [open $::env(GRID_SOURCES)]]
set supply [dict create VDD $supply_v VSS 0.0]
set out_dir $::env(GRID_OUT)
file mkdir $out_dir
foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]" $sources_text -> points]} {
        error "grid_drop: no sources for $net in $::env(GRID_SOURCES)"
    }
    set handle [open $out_dir/$net.vsrc w]
    set count 0
    foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
        puts $handle "$x,$y,1.0,[dict get $supply $net]"
        incr count
    }
    close $handle
    if {$count == 0} {
        error "grid_drop: no M9 source points for $net"
    }
    set_pdnsim_net_voltage -net $net -voltage [dict get $supply $net]
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $out_dir/$net.voltage.csv
}

# ----------------------------------------------------------------------------
# Drop at each loaded terminal
# ----------------------------------------------------------------------------

set report [open $out_dir/drop.txt w]
foreach net {VDD VSS} {
    set table [open $out_dir/$net.voltage.csv]
    gets $table
    while {[gets $table line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        if {[lsearch -exact $loads $inst] < 0} {
            continue
        }
        set drop [expr {abs([dict get $supply $net] - $volts)}]
        set line [format "%-4s %-22s %7.2f mV %5.2f %%" $net $inst [expr {1000 * $drop}] \
                      [expr {100 * $drop / $supply_v}]]
        puts $report $line
        puts $line
    }
    close $table
}
close $report
