# ============================================================================
# pdn.tcl  Supply connections, power grid and pins
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid, common to both levels
# ----------------------------------------------------------------------------

# The lane's rows stop short of its memories, and the rail stubs there draw
# on the nearest M5 strap of their net alone. At the top's pitch of 5.4 um a
# stub at a gap's mouth dropped 1.1 %, so the lane's straps stand twice as
# close.
set m5_pitch [dict get {lane 2.7 top 5.4} $level]

if {$supply_pins ne ""} {
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins
} else {
    define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Lane: memories on M5 straps of their own over their M4 pins
# ----------------------------------------------------------------------------

# Sign-off draws each memory's current at its centre. The core's M5 straps,
# 5.4 um apart, reached that point only over a micron or more of thin M4
# bar, which left 1.8 % of drop against the lane's 1 %, so the memories get
# M5 straps of their own every 1.08 um.
if {$level eq "lane"} {
    define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_.*} \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_stripe  -grid memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
    add_pdn_connect -grid memories -layers {M4 M5}
    add_pdn_connect -grid memories -layers {M5 M6}
}

# ----------------------------------------------------------------------------
# Top: M7 to M9 mesh, fed from the bumps on M9
# ----------------------------------------------------------------------------

# VDD and VSS straps on M8 and M9 alternate at half the strap pitch, at the
# phase that puts the M9 straps a quarter pitch either side of each bump
# column and the M8 straps on the PHY's M8 pins (strap_first and strap_pitch
# come from the floorplan).
# pdngen wants the pitch a little over twice width and spacing, hence 4 nm.
# M6 to M7 and M8 to M9 cuts need a wider pitch than pdngen's default, or
# the via spacing rules of the kit fail.
if {$level eq "top"} {
    set mesh_space  [expr {$strap_pitch / 2 - $mesh_width - 0.004}]
    add_pdn_stripe  -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
        -pitch $m7_pitch -offset 1.0
    add_pdn_stripe  -grid core -layer M8 -width $mesh_width -spacing $mesh_space \
        -pitch $strap_pitch -offset $strap_first -starts_with POWER
    add_pdn_stripe  -grid core -layer M9 -width $mesh_width -spacing $mesh_space \
        -pitch $strap_pitch -offset $strap_first -starts_with POWER
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # The core's M6 straps ran up to the lanes' pin edges, where a strap pair
    # covers 0.67 um of every 5.4 um at a phase that differs from row to row
    # of lanes, so the pins in front of it could not be reached (T29: 202
    # router violations, all at the west lanes' pin edge). The straps and
    # the rows stop short of both side edges of each lane.
    define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [list $lane_master] \
        -halo [list $pin_room 0 $pin_room 0]
    add_pdn_stripe  -grid lanes -layer M7 -width $m7_width \
        -spacing [expr {$lane_m7_pitch / 2 - $m7_width}] -pitch $lane_m7_pitch -offset 0.272
    add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid lanes -layers {M7 M8}
}

pdngen

# ----------------------------------------------------------------------------
# Top: mesh carried onto the PHY
# ----------------------------------------------------------------------------

# pdngen stops the M9 straps short of the PHY, whose own M8 and M9 straps
# are its supply pins on the same pitch. Each strap above the PHY is carried
# down across it, onto the PHY strap of its net; the grid check then proves
# the joint.
if {$level eq "top"} {
    set block   [ord::get_db_block]
    set m9      [[ord::get_db_tech] findLayer M9]
    set phy_box  {}
    set carried  {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $phy_master} {
            set phy_inst $inst
            set phy_box  [$inst getBBox]
        }
    }
    set reach        [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
    set phy_pin_band 2.0
    set joined 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $m9 ||
                    [$sbox xMin] < [$phy_box xMin] || [$sbox xMax] > [$phy_box xMax] ||
                    [$sbox yMin] <= [$phy_box yMax] || [$sbox yMin] > [$phy_box yMax] + $reach} {
                    continue
                }
                lappend carried [list $swire $net_name [$sbox xMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }

    # A VSS strap stands 4 nm off the PHY's pin under it, and the jog where
    # the two meet breaks the minimum step, so the carried strap spans both
    # widths over its whole length.
    set phy_origin [$phy_inst getOrigin]
    foreach entry $carried {
        lassign $entry swire net_name x_min x_max y_max
        foreach mpin [[[$phy_inst getMaster] findMTerm $net_name] getMPins] {
            foreach pin_box [$mpin getGeometry] {
                set pin_low  [expr {[lindex $phy_origin 0] + [$pin_box xMin]}]
                set pin_high [expr {[lindex $phy_origin 0] + [$pin_box xMax]}]
                if {[[$pin_box getTechLayer] getName] eq "M9" && $pin_low < $x_max && $pin_high > $x_min} {
                    set x_min [expr {min($x_min, $pin_low)}]
                    set x_max [expr {max($x_max, $pin_high)}]
                }
            }
        }
        odb::dbSBox_create $swire $m9 $x_min [$phy_box yMin] $x_max $y_max STRIPE
        incr joined
    }
    puts "M9 straps carried onto the PHY: $joined"

    # The M5 straps end a band above the PHY, with their vias up to M6, so
    # that the router can fan out along M5 to the PHY's pins, one every third
    # track.
    set m5        [[ord::get_db_tech] findLayer M5]
    set band_top  [expr {[$phy_box yMax] + round($phy_pin_band * [$block getDbUnitsPerMicron])}]
    set trimmed   0
    set shortened {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            set doomed {}
            foreach sbox [$swire getWires] {
                if {[$sbox xMax] < [$phy_box xMin] || [$sbox xMin] > [$phy_box xMax] ||
                    [$sbox yMin] >= $band_top || [$sbox yMax] <= [$phy_box yMax]} {
                    continue
                }
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    set via_top [expr {$via ne "NULL" ? [$via getTopLayer] : [[$sbox getTechVia] getTopLayer]}]
                    if {[$sbox yMax] <= $band_top && [$via_top getRoutingLevel] <= 6} {
                        lappend doomed $sbox
                    }
                } elseif {[$sbox getTechLayer] eq $m5 && [$sbox yMax] > $band_top} {
                    lappend doomed $sbox
                    lappend shortened [list $swire [$sbox xMin] [$sbox xMax] [$sbox yMax]]
                }
            }
            foreach sbox $doomed {
                odb::dbSBox_destroy $sbox
            }
        }
    }
    foreach entry $shortened {
        lassign $entry swire x_min x_max y_max
        odb::dbSBox_create $swire $m5 $x_min $band_top $x_max $y_max STRIPE
        incr trimmed
    }
    puts "M5 straps ended above the PHY's pins: $trimmed"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins are placed once the grid stands, because the placer keeps them clear
# of the straps on their own layer only when it sees them.
source $::env(FLOW_PINS)
set exclude_args {}
foreach region $pin_excludes {
    lappend exclude_args -exclude $region
}
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
    -min_distance $pin_spacing -min_distance_in_tracks {*}$exclude_args

save_stage pdn
