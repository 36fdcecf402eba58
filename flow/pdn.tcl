# ============================================================================
# pdn.tcl  Supply connections and power grid of either level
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

if {$supply_pins ne ""} {
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins
} else {
    define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Lane: memories join the M5 straps over their M4 pins
# ----------------------------------------------------------------------------

if {$level eq "lane"} {
    define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_.*} \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid memories -layers {M4 M5}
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

save_stage pdn
