# ============================================================================
# check.tcl  Stage check: constraints, macros, supplies, Vt mix
# ============================================================================

# Sourced at the end of a stage, after setup.tcl. Every fault is listed in
# $FLOW_OUT/check_<stage>.txt and the stage then fails.

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set faults   {}
set report   {}

proc fault {text} {
    lappend ::faults $text
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

set unmatched 0
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING STA-\d+\].*(not found|does nothing|matches nothing|empty)} $line]} {
        fault "constraints: [string trim $line]"
        incr unmatched
    }
}
lappend report [format "%-28s %d" "unmatched constraints" $unmatched]

# ----------------------------------------------------------------------------
# Unconstrained endpoints and unclocked registers
# ----------------------------------------------------------------------------

# SI pins that are not stitched yet have no driver, so they are left out
# until the chains exist. Once a path exception and a reference pin are
# read, the timer also lists input ports that drive nothing, which are no
# endpoints and are counted apart.
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock }
set unconstrained 0
set open_scan 0
set unread 0
foreach line [split $setup_text \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning:*" $pin]} {
        continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [$iterm getNet] eq "NULL"} {
        incr open_scan
        continue
    }
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
        ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        incr unread
        continue
    }
    fault "timing: $pin"
    incr unconstrained
}
lappend report [format "%-28s %d" "unconstrained endpoints" $unconstrained]
lappend report [format "%-28s %d" "scan inputs not yet stitched" $open_scan]
lappend report [format "%-28s %d" "input ports that drive none" $unread]

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set boxes  {}
set allowed [dict get {lane {R0 MY} top {R0 MY}} $level]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fault "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fault "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $allowed} {
        fault "macro $name stands in [$inst getOrient], allowed are $allowed"
    }
    if {$level eq "lane" && [$box yMin] != [$die yMin]} {
        fault "memory $name is not flush with the south edge"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fault "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend report [format "%-28s %d" "macros checked" [expr {[llength $boxes] / 2}]]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr open_supply
        }
    }
}
lappend report [format "%-28s %d" "unconnected supply pins" $open_supply]

# Cells are on their rails only once they are legalized.
set grid_args {}
if {$level eq "top"} {
    lappend grid_args -dont_require_terminals
}
if {$stage_name in {floorplan swap pdn gplace stitch}} {
    lappend grid_args -floorplanning
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name {*}$grid_args} message]} {
        fault "grid $net_name: $message"
    }
}

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

set logic 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {$logic > 0 ? 100.0 * $slvt / $logic : 0.0}]
lappend report [format "%-28s %.1f %% (%d of %d)" "SLVT share of cells" $share $slvt $logic]
if {$share > 25.0} {
    fault [format "SLVT share %.1f %% is over 25 %%" $share]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set check_file $::env(FLOW_OUT)/check_$stage_name.txt
set out [open $check_file w]
puts $out [join $report \n]
foreach text $faults {
    puts $out "FAULT $text"
}
close $out
puts [join $report \n]
if {[llength $faults] > 0} {
    puts [join [lrange $faults 0 19] \n]
    error "stage check found [llength $faults] faults, listed in $check_file"
}
puts "Stage check passed"
