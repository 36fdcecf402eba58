# ============================================================================
# router_setup.tcl  Router settings beyond OpenROAD's commands
# ============================================================================

# Wire estimates before extraction follow the kit's extraction rules.
set_extraction_rules_file $platform/rcx_patterns.rules

# The top's index and return buses cross 400 um of spine, and lost 70 ps
# between the placement estimate and global routing on thin wires, so setup
# repair may widen late nets from M4 up at that level.
if {$level eq "top"} {
    set_opt_config -wide_late_nets 4
}
