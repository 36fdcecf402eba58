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

# VDD and VSS straps on M8 and M9 sit a quarter pitch either side of each
# bump row and column (strap_first and strap_pitch come from the floorplan).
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

    define_pdn_grid -name lanes -voltage_domains CORE -macro -cells [list $lane_master]
    add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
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
    set phy_box {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $phy_master} {
            set phy_box [$inst getBBox]
        }
    }
    set reach  [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
    set joined 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $m9 ||
                    [$sbox xMin] < [$phy_box xMin] || [$sbox xMax] > [$phy_box xMax] ||
                    [$sbox yMin] <= [$phy_box yMax] || [$sbox yMin] > [$phy_box yMax] + $reach} {
                    continue
                }
                odb::dbSBox_create $swire $m9 [$sbox xMin] [$phy_box yMin] [$sbox xMax] [$sbox yMin] STRIPE
                incr joined
            }
        }
    }
    puts "M9 straps carried onto the PHY: $joined"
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
