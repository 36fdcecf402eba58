# ============================================================================
# flat_port_groups.tcl  Flat slack through each lane port group, one corner
# ============================================================================

source [file join [file dirname [info script]] flat_load.tcl]

if {$lane_only} {
    error "the port groups are timed through the lanes of $lane_cell's parent, not $design alone"
}

set side  [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
out "check       $check"

# The groups of the lane's constraints, by pin name
set port_groups {
    control_inputs  {core_rst_n cfg_issue_enable}
    index_inputs    {idx_desc_valid idx_desc_base[*] idx_desc_size[*] idx_desc_count[*] idx_desc_dest[*]
                     idx_desc_id[*] idx_valid idx_data[*]}
    index_outputs   {idx_word_credit idx_desc_credit}
    request_inputs  {req_credit}
    request_outputs {req_valid req_tag[*] req_sector[*]}
    return_inputs   {ret_valid ret_tag[*] ret_data[*] ret_retry_valid ret_retry_tag[*]}
    vector_inputs   {out_pull}
    vector_outputs  {out_avail out_beats[*] out_due[*] out_valid out_data[*] out_keep[*] out_last out_dest[*] out_id[*]}
    status_outputs  {stat_busy stat_returned stat_dropped stat_reread stat_retry}
    scan_inputs     {scan_en scan_in[*]}
    scan_outputs    {scan_out[*]}
}

out "== port groups"
out [format "%-16s %6s %10s %8s" group pins worst failing]
dict for {group names} $port_groups {
    set pins {}
    foreach lane $lanes {
        foreach name $names {
            set found [get_pins -quiet $lane/$name]
            if {![llength $found]} {
                error "$lane has no pin $name"
            }
            lappend pins {*}$found
        }
    }
    set worst_paths [find_timing_paths -through $pins -path_delay $side -sort_by_slack \
                         -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst_paths]} {
        out [format "%-16s %6d %10s %8d" $group [llength $pins] none 0]
        continue
    }
    # A later search frees the path ends of this one.
    set worst [get_property [lindex $worst_paths 0] slack]
    set failing 0
    foreach path_end [find_timing_paths -through $pins -path_delay $side -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path_end slack] < 0} {
            incr failing
        }
    }
    out [format "%-16s %6d %10.2f %8d" $group [llength $pins] $worst $failing]
}

write_report
