# ============================================================================
# router_setup.tcl  Router settings beyond OpenROAD's commands
# ============================================================================

# Wire estimates before extraction follow the kit's extraction rules.
set_extraction_rules_file $platform/rcx_patterns.rules
