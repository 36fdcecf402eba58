# ============================================================================
# macros.tcl  Macros found by query and placed in their slots
# ============================================================================

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc place_in_slot {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    puts [format "placed %-40s %-20s %9.3f %9.3f %s" [$inst getName] \
        [[$inst getMaster] getName] $x $y $orient]
}

# ----------------------------------------------------------------------------
# Lane: six memories by role
# ----------------------------------------------------------------------------

if {$level eq "lane"} {
    set free $macros
    set slot_of {}
    foreach slot $macro_slots {
        dict set slot_of [lindex $slot 0] [lrange $slot 1 end]
    }
    foreach role $macro_roles {
        lassign $role name master pattern index
        set matches {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                dict set matches [$inst getName] $inst
            }
        }
        set names [lsort -dictionary [dict keys $matches]]
        if {$index >= [llength $names]} {
            error "no $master instance matching $pattern for the role $name"
        }
        set chosen [dict get $matches [lindex $names $index]]
        if {[lsearch -exact $free $chosen] < 0} {
            error "[$chosen getName] matches two roles, the second is $name"
        }
        set free [lsearch -all -inline -not -exact $free $chosen]
        place_in_slot $chosen {*}[dict get $slot_of $name]
    }
    if {[llength $free] > 0} {
        error "macros without a slot: [lmap inst $free {$inst getName}]"
    }
}

# ----------------------------------------------------------------------------
# Top: eight lanes by index, and the PHY
# ----------------------------------------------------------------------------

if {$level eq "top"} {
    set lanes {}
    set phys {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        if {$master eq $lane_master} {
            if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
                error "lane instance [$inst getName] has no index in its name"
            }
            dict set lanes [scan $index %d] $inst
        } elseif {$master eq $phy_master} {
            lappend phys $inst
        } else {
            error "unexpected macro [$inst getName] ($master) at the top"
        }
    }
    if {[dict size $lanes] != [llength $lane_slots] || [llength $phys] != 1} {
        error "found [dict size $lanes] lanes and [llength $phys] PHY, expected [llength $lane_slots] and 1"
    }
    foreach slot $lane_slots {
        lassign $slot index x y orient
        place_in_slot [dict get $lanes $index] $x $y $orient
    }
    place_in_slot [lindex $phys 0] {*}$phy_slot
}
