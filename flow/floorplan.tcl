# ============================================================================
# floorplan.tcl  Outline, rows, tracks, macros and taps
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_level_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/macros.tcl

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

foreach entry $density_blockages {
    lassign $entry region density
    create_blockage -region $region -max_density $density
}

# A keep-out loses its rows, so that no tap or end cap lands inside it, and
# keeps a hard blockage for the placer.
proc cut_rows_in {region} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [lmap v $region {expr {round($v * $dbu)}}] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
            continue
        }
        set site  [$row getSite]
        set width [$site getWidth]
        set name  [$row getName]
        set orient [$row getOrient]
        set left  [expr {($x0 - [$box xMin]) / $width}]
        set right [expr {([$box xMax] - $x1 + $width - 1) / $width}]
        set right_x [expr {[$box xMax] - $right * $width}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $left $width
        }
        if {$right > 0} {
            odb::dbRow_create $block ${name}_east $site $right_x [$box yMin] $orient HORIZONTAL $right $width
        }
    }
}

# Rows are cut a little wider than the blockage, whose edges count as
# inside for the end caps.
foreach region $hard_blockages {
    lassign $region x0 y0 x1 y1
    cut_rows_in [list [expr {$x0 - 0.25}] $y0 [expr {$x1 + 0.25}] $y1]
    create_blockage -region $region
}
foreach entry $routing_obstructions {
    lassign $entry layer_name region
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lassign [lmap v $region {expr {round($v * $dbu)}}] x0 y0 x1 y1
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_master $tap_cell
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Row pieces that tapcell leaves without a tap (the short ones between
# macros) get one at their west end, or their cells would have no well tie.
set tap_lib [[ord::get_db] findMaster $tap_master]
set tapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y  [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set covered 0
    foreach x [expr {[dict exists $tapped $y] ? [dict get $tapped $y] : {}}] {
        if {$x >= $x0 && $x < $x1} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        set inst [odb::dbInst_create $block $tap_lib "TAP_ROW_[incr added]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x0 $y
        $inst setPlacementStatus LOCKED
    }
}
puts "Taps added to untapped row pieces: $added"

save_stage floorplan
