# ============================================================================
# sge_lane.sdc  Gather lane partition, functional mode
# ============================================================================

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period 943
create_clock -name core_clk -period $period [get_ports core_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical timing view only, so they take 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low. Where SGE_SCAN_FREE is set in the
# environment, as the flow does, it stays free so that one session also
# repairs hold along the scan chains.
if {![info exists ::env(SGE_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set control_inputs  [get_ports {core_rst_n cfg_issue_enable}]
set index_inputs    [get_ports {idx_desc_valid idx_desc_base idx_desc_size idx_desc_count
                                idx_desc_dest idx_desc_id idx_valid idx_data}]
set index_outputs   [get_ports {idx_word_credit idx_desc_credit}]
set request_inputs  [get_ports {req_credit}]
set request_outputs [get_ports {req_valid req_tag req_sector}]
set return_inputs   [get_ports {ret_valid ret_tag ret_data ret_retry_valid ret_retry_tag}]
set vector_inputs   [get_ports {out_pull}]
set vector_outputs  [get_ports {out_avail out_beats out_due out_valid out_data out_keep out_last
                                out_dest out_id}]
set status_outputs  [get_ports {stat_busy stat_returned stat_dropped stat_reread stat_retry}]
set scan_inputs     [get_ports {scan_en scan_in}]
set scan_outputs    [get_ports {scan_out}]

set lane_inputs  [concat $control_inputs $index_inputs $request_inputs $return_inputs $vector_inputs]
set lane_outputs [concat $index_outputs $request_outputs $vector_outputs $status_outputs $scan_outputs]

# Drivers and loads. The views of the lane are written with SGE_VIEWS set, which
# leaves the clock undriven, because the clock's driver would count in every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lane_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $scan_inputs
if {![info exists ::env(SGE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 10 $lane_outputs

# Every port is registered inside the lane, and the top drives and captures it
# from registers up to 250 um away, so 60% of the period lies outside the lane.
set outside [at_mean_arrival core_clk]
set input_budget  [expr {0.60 * $period}]
set output_budget [expr {0.60 * $period}]
set_input_delay  {*}$outside -max $input_budget  $lane_inputs
set_input_delay  {*}$outside -min 0              $lane_inputs
set_output_delay {*}$outside -max $output_budget $lane_outputs
set_output_delay {*}$outside -min 0              $lane_outputs

# Scan input and enable, with the same budget. The scan input reaches only
# the chains, which this mode holds still, and the enable is timed only where
# the flow leaves it free.
set_input_delay  {*}$outside -max $input_budget  $scan_inputs
set_input_delay  {*}$outside -min 0              $scan_inputs

# The free enable of the flow changes only between shift and capture, at the
# 10 ns shift clock, so its paths get that period. Timed at the core clock it
# would only grow its tree with late-path buffers.
if {[info exists ::env(SGE_SCAN_FREE)]} {
    set_max_delay 10000 -from [get_ports scan_en]
}
