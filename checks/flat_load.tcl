# ============================================================================
# flat_load.tcl  Both levels linked flat, with parasitics and constraints
# ============================================================================

set session_start [clock milliseconds]

proc require_file {path what} {
    if {$path eq "" || ![file isfile $path]} {
        error "$what: no file '$path'"
    }
}

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set platform  [require_env PLATFORM_DIR]
set corner    [require_env FLAT_CORNER]
set mode      [require_env FLAT_MODE]
set design    [require_env FLAT_DESIGN]
set lane_cell [require_env FLAT_LANE_CELL]
set sdc       [require_env FLAT_SDC]
set netlists  [require_env FLAT_NETLISTS]
set lane_spef [require_env FLAT_LANE_SPEF]
set top_spef  [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : "none"}]
set lane_only [expr {$design eq $lane_cell}]

if {$corner ni {SS FF}} {
    error "FLAT_CORNER is '$corner', not SS or FF"
}

# Output of one tool command. The command arrives as a list with its values
# already in place, because the standalone timer runs the body of
# with_output_to_variable in a scope of its own and drops its errors, so an
# empty text counts as a failure.
proc tool_text {args} {
    with_output_to_variable text $args
    if {[string trim $text] eq ""} {
        error "no output from [lindex $args 0]"
    }
    return $text
}

# Report lines wait here until the session ends, so that a session that
# stops half way leaves no report behind.
set report_lines {}
proc out {args} {
    lappend ::report_lines [join $args]
}

# Peak resident memory of this session, read from Linux
proc peak_memory_mb {} {
    set status [open /proc/self/status]
    set text [read $status]
    close $status
    if {![regexp {VmHWM:\s+(\d+) kB} $text -> kb]} {
        error "no VmHWM in /proc/self/status"
    }
    return [format %.0f [expr {$kb / 1024.0}]]
}

proc write_report {} {
    set path [require_env FLAT_REPORT]
    out "== session"
    out "elapsed     [format %.1f [expr {([clock milliseconds] - $::session_start) / 1000.0}]] s"
    out "memory      [peak_memory_mb] MB"
    out "== end"
    set file [open $path.part w]
    puts $file [join $::report_lines \n]
    close $file
    file rename -force $path.part $path
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

foreach vt [require_env VT_FLAVOURS] {
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                        SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                        AO_${vt}_${corner}_nldm_211120.lib.gz \
                        OA_${vt}_${corner}_nldm_211120.lib.gz \
                        SEQ_${vt}_${corner}_nldm_220123.lib] {
        set lib $platform/lib/NLDM/asap7sc7p5t_$group
        require_file $lib "cell library"
        read_liberty $lib
    }
}

# The register files and the PHY; never the lane's own views, because the
# lane is timed from its netlist
set macro_libs [expr {[info exists ::env(FLAT_MACRO_LIBS)] ? $::env(FLAT_MACRO_LIBS) : ""}]
foreach lib $macro_libs {
    require_file $lib "macro library"
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach netlist $netlists {
    require_file $netlist "netlist"
    read_verilog $netlist
}
link_design $design

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

require_file $lane_spef "lane parasitics"
set lanes {}
set lane_cells {}
if {$lane_only} {
    read_spef $lane_spef
} else {
    if {$top_spef ne "none"} {
        require_file $top_spef "top parasitics"
        read_spef $top_spef
    }
    set lane_cells [get_cells -filter "ref_name == $lane_cell" *]
    foreach lane $lane_cells {
        lappend lanes [get_full_name $lane]
    }
    if {![llength $lanes]} {
        error "$design holds no instance of $lane_cell"
    }
    foreach lane [lsort -dictionary $lanes] {
        read_spef -path $lane $lane_spef
    }
}

set annotation [tool_text report_parasitic_annotation]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation: $annotation"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Sign-off settings: the scan enable held by the mode's own case analysis,
# the lane's clock driver in place, and port budgets against the built tree
unset -nocomplain ::env(SGE_SCAN_FREE) ::env(SGE_VIEWS)
set ::clock_tree_built 1

require_file $sdc "constraints"
read_sdc $sdc
set_propagated_clock [all_clocks]

# The register files inside the lanes have a typical view only, which the
# lane's own constraints derate by 10 %; the top's constraints never see them
set register_files [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $register_files] > 0} {
    set_timing_derate -cell_delay -early 0.90 $register_files
    set_timing_derate -cell_delay -late  1.10 $register_files
}

# ----------------------------------------------------------------------------
# Report header
# ----------------------------------------------------------------------------

out "design      $design"
out "mode        $mode"
out "corner      $corner"
foreach netlist $netlists {
    out "netlist     [file join [pwd] $netlist]"
}
out "sdc         [file join [pwd] $sdc]"
if {$lane_only} {
    out "spef        $design  [file join [pwd] $lane_spef]"
} else {
    out "spef        top  [expr {$top_spef eq "none" ? "none" : [file join [pwd] $top_spef]}]"
    foreach lane [lsort -dictionary $lanes] {
        out "spef        $lane  [file join [pwd] $lane_spef]"
    }
}
out "annotation  unannotated $unannotated  partial $partial"
