# ============================================================================
# feed.tcl  PHY supply pins joined to the top's mesh, on the routed top
# ============================================================================

# The sign-off's drop analysis draws the PHY's 120 mA at the middle of each
# of its supply pins: the 32 upright M9 straps at half the PHY's height and
# the M8 straps across it at half its width (as OpenROAD's write_pg_spice
# shows for the grid's solver netlist). The grid of the floorplan feeds
# those pins through the carried M9 straps from the north alone, and the
# PHY stands on the die's south edge with no bump over it, so the M9 pins
# carry all of it 30 um down to their middle. This stage adds, on the
# routed database, what the grid lacks there: the M8 straps carried across
# the PHY's rows and vias joining the PHY's M8 pins to the M9 straps above
# them. Only M8 and M9 change, which no signal uses at the top (it routes
# to M7), so the routing and the placement stay as they are.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/reports.tcl
set stage_name feed

set block [ord::get_db_block]
set m9    [[ord::get_db_tech] findLayer M9]
set phy_inst NULL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $phy_master} {
        set phy_inst $inst
    }
}
if {$phy_inst eq "NULL"} {
    error "no instance of $phy_master in the design"
}
set phy_box    [$phy_inst getBBox]
set phy_origin [$phy_inst getOrigin]
set reach      [expr {round(10.0 * [$block getDbUnitsPerMicron])}]

# pdngen ends the M8 straps 3 um short of the PHY's sides, where
# the PHY's M8 pins lie on the same rows, so those pins were fed from the
# north alone. Each PHY M8 pin gets one strap over its whole row, from
# the far end of the strap that ends beside the PHY's west side to that
# of the east one. The straps stand 3 nm off the pins, and a jog where
# the two meet breaks the minimum step (run T14), so the new strap spans
# both widths over its whole length, as the carried M9 straps do.
set m8     [[ord::get_db_tech] findLayer M8]
set sides  0
foreach net_name {VDD VSS} {
    set side_straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m8 ||
                [$sbox yMin] < [$phy_box yMin] || [$sbox yMax] > [$phy_box yMax]} {
                continue
            }
            if {([$sbox xMax] < [$phy_box xMin] && [$sbox xMax] >= [$phy_box xMin] - $reach) ||
                ([$sbox xMin] > [$phy_box xMax] && [$sbox xMin] <= [$phy_box xMax] + $reach)} {
                lappend side_straps [list $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    foreach mpin [[[$phy_inst getMaster] findMTerm $net_name] getMPins] {
        foreach pin_box [$mpin getGeometry] {
            if {[[$pin_box getTechLayer] getName] ne "M8"} {
                continue
            }
            set x_min [expr {[lindex $phy_origin 0] + [$pin_box xMin]}]
            set x_max [expr {[lindex $phy_origin 0] + [$pin_box xMax]}]
            set y_min [expr {[lindex $phy_origin 1] + [$pin_box yMin]}]
            set y_max [expr {[lindex $phy_origin 1] + [$pin_box yMax]}]
            set owner {}
            foreach strap $side_straps {
                lassign $strap swire sx_min sy_min sx_max sy_max
                if {$sy_min < $y_max && $sy_max > $y_min} {
                    set owner $swire
                    set x_min [expr {min($x_min, $sx_min)}]
                    set x_max [expr {max($x_max, $sx_max)}]
                    set y_min [expr {min($y_min, $sy_min)}]
                    set y_max [expr {max($y_max, $sy_max)}]
                }
            }
            if {$owner ne ""} {
                odb::dbSBox_create $owner $m8 $x_min $y_min $x_max $y_max STRIPE
                incr sides
            }
        }
    }
}
puts "M8 straps carried across the PHY: $sides"

# The PHY's M8 and M9 pins meet nowhere in its abstract, so each crossing
# of an M8 pin with a carried M9 strap of the same net gets the via that
# the mesh has at its own M8 to M9 crossings (the same 1.6 um widths).
# Without them the M8 pins would be fed only from the PHY's sides.
set mesh_via NULL
foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { continue }
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [$via getBottomLayer] eq $m8 && [$via getTopLayer] eq $m9 &&
            [$sbox getDX] == [$sbox getDY]} {
            set mesh_via $via
            break
        }
    }
    if {$mesh_via ne "NULL"} { break }
}
if {$mesh_via eq "NULL"} {
    error "no M8 to M9 via of the mesh found to copy onto the PHY's pins"
}
set phy_vias 0
foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set rows {}
    set columns {}
    foreach mpin [[[$phy_inst getMaster] findMTerm $net_name] getMPins] {
        foreach pin_box [$mpin getGeometry] {
            set layer [[$pin_box getTechLayer] getName]
            if {$layer eq "M8"} {
                lappend rows [expr {[lindex $phy_origin 1] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
            } elseif {$layer eq "M9"} {
                lappend columns [expr {[lindex $phy_origin 0] + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
            }
        }
    }
    foreach y $rows {
        foreach x $columns {
            odb::dbSBox_create $swire $mesh_via $x $y STRIPE
            incr phy_vias
        }
    }
}
puts "M8 to M9 vias on the PHY's pins: $phy_vias"

save_stage feed
source $::env(FLOW_DIR)/check.tcl
