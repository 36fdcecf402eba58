# ============================================================================
# scan_swap.tcl  Flops swapped for their scan twins
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
    error "no port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twin has two more pins, which swapMaster refuses, so the flop is made
# again under its own name with the same nets.
proc swap_for_twin {inst twin} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    return $flop
}

# DFFHQNx1..x3 become SDFHx1..x3 of the same flavour. SI stays open until the
# chains are stitched by location after global placement.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match SDFH* $master]} {
            lappend left "[$inst getName] ($master)"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set flop [swap_for_twin $inst $twin]
    [$flop findITerm SE] connect $enable_net
    incr swapped
}

if {[llength $left] > 0} {
    error "sequential cells without a scan twin: [lrange $left 0 9]"
}
puts "Flops swapped for scan twins: $swapped"

save_stage swap
