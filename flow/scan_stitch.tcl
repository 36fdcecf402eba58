# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
set stage_name stitch

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Tracing through buffers, inverters and clock gates
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follows a pin back to the port or cell output that feeds it, passing
# single-input cells and, for clocks, the clock gates.
proc trace_back {iterm pass_gates} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return NULL
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return $driver
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$pass_gates && [string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set iterm [lindex [lmap term [$inst getITerms] {
                expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        } else {
            return $driver
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops in rows of equal count, alternately west to east and east to
# west. An even number of rows starts and ends a chain on the west side.
proc serpentine {flops rows} {
    set sorted [lsort -integer -index 2 [lmap flop $flops {concat [list $flop] [center $flop]}]]
    set per_row [expr {int(ceil(double([llength $sorted]) / $rows))}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
        set slice [lrange $sorted [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $direction -index 1 $slice] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

proc net_of_output {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no scan port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set domain_of {}
set flops_of  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [trace_back [$inst findITerm CLK] 1]
    if {$source eq "NULL" || ![string match *dbBTerm* $source]} {
        error "flop [$inst getName] has no clock port"
    }
    set clock [$source getName]
    if {$clock ni $scan_domains} {
        error "flop [$inst getName] is clocked by $clock, which has no chain"
    }
    dict set domain_of [$inst getName] $clock
    dict lappend flops_of $clock $inst
}

# A first stage takes its data straight from another domain's flop or from
# an asynchronous port.
proc first_stage {inst} {
    set source [trace_back [$inst findITerm D] 0]
    if {$source eq "NULL"} {
        return 0
    }
    if {[string match *dbBTerm* $source]} {
        return [expr {[$source getName] in $::async_ports}]
    }
    set name [[$source getInst] getName]
    return [expr {[dict exists $::domain_of $name] &&
                  [dict get $::domain_of $name] ne [dict get $::domain_of [$inst getName]]}]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chains_per_domain [expr {$scan_chains / [llength $scan_domains]}]
set tie_cells {}
set port_index 0
set summary {}
foreach clock $scan_domains {
    if {![dict exists $flops_of $clock]} {
        error "no scan flop in the domain $clock"
    }
    set flops [dict get $flops_of $clock]
    set bands [lsort -integer -index 2 [lmap flop $flops {concat [list $flop] [center $flop]}]]
    set per_chain [expr {int(ceil(double([llength $bands]) / $chains_per_domain))}]

    for {set chain 0} {$chain < $chains_per_domain} {incr chain} {
        set members [lmap entry [lrange $bands [expr {$chain * $per_chain}] \
                                 [expr {($chain + 1) * $per_chain - 1}]] {lindex $entry 0}]
        set rows  [expr {2 * max(1, round([llength $members] / 400.0))}]
        set order [serpentine $members $rows]

        # Move a first stage off the end of the chain.
        set last [expr {[llength $order] - 1}]
        for {set i $last} {$i >= 0 && [first_stage [lindex $order $i]]} {incr i -1} {}
        if {$i < 0} {
            error "every flop of the chain on $clock is a synchronizer's first stage"
        }
        if {$i != $last} {
            set keep  [lindex $order $i]
            set order [lreplace $order $i $i]
            lappend order $keep
        }

        set in_port  "${scan_inputs}\[$port_index\]"
        set out_port "${scan_outputs}\[$port_index\]"
        if {[$block findBTerm $in_port] eq "NULL"} {
            set in_port  $scan_inputs
            set out_port $scan_outputs
        }

        # Stitch: port, SI ... QN, SI ... QN, buffer, port
        set previous [port_net $in_port]
        set length 0
        set last_xy {}
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set previous [net_of_output $flop QN]
            set xy [center $flop]
            if {$last_xy ne ""} {
                incr length [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
            }
            set last_xy $xy
        }

        # The RTL drives the scan outputs low until the chains exist.
        set out_net [port_net $out_port]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    lappend tie_cells $driver
                }
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$port_index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}$last_xy
        $buffer setPlacementStatus PLACED

        set first_name [[lindex $order 0] getName]
        set last_name  [[lindex $order end] getName]
        lappend summary [format "%-16s %-10s %6d flops %9.1f um  %s .. %s" \
            $in_port $clock [llength $order] [expr {$length / double([$block getDbUnitsPerMicron])}] \
            $first_name $last_name]
        incr port_index
    }
}

foreach tie $tie_cells {
    set used 0
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $tie
    }
}

global_connect

set out [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]

save_stage stitch
source $::env(FLOW_DIR)/check.tcl
