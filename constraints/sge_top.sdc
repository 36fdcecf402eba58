# ============================================================================
# sge_top.sdc  Engine top level, functional mode
# ============================================================================

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 943                    [get_ports core_clk]
create_clock -name sb_clk   -period 10000                  [get_ports sb_clk]

# lite_clk comes from the same die grid as core_clk at half its rate, with
# rising edges aligned, so the two are timed together and need no exception.
create_clock -name lite_clk -period 1886 -waveform {0 943} [get_ports lite_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The PHY's view gives only the time at which its outputs are valid. They may
# change as early as its insertion plus the kit's fastest flop clock to
# output (84.3 ps at FF, 163.7 ps at SS), so its arcs take an early derate
# that keeps every corner at or below that bound for hold.
set_timing_derate -cell_delay -early 0.48 [get_lib_cells */d2d_phy]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable and test mode low. Where SGE_SCAN_FREE
# is set in the environment, as the flow does, the scan enable stays free so
# that one session also repairs hold along the scan chains. Test mode stays
# low there too, because it only selects static bypasses.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(SGE_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# The tester holds the chain inputs low and reads no chain output in this
# mode. The lanes' timing views keep their scan arcs whatever scan_en is, so
# without these lines the chain ports would be timed at the core clock. The
# flow, with the enable free, times the chain inputs from their clocks' edges
# instead, because a constant there would tie pins inside the lanes' views.
if {[info exists ::env(SGE_SCAN_FREE)]} {
    set_input_delay 0 -clock core_clk [get_ports {scan_lane_in scan_top_in[0]}]
    set_input_delay 0 -clock lite_clk [get_ports {scan_top_in[1]}]
    set_input_delay 0 -clock sb_clk   [get_ports {scan_top_in[2]}]
} else {
    set_case_analysis 0 [get_ports {scan_lane_in scan_top_in}]
}
set_false_path -to [get_ports {scan_lane_out scan_top_out}]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {s_axis_tvalid s_axis_tdata s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata m_axis_tkeep
                               m_axis_tlast m_axis_tdest m_axis_tid m_axis_tuser}]
set lite_inputs    [get_ports {s_axil_awvalid s_axil_awaddr s_axil_wvalid s_axil_wdata
                               s_axil_wstrb s_axil_bready s_axil_arvalid s_axil_araddr
                               s_axil_rready}]
set lite_outputs   [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp
                               s_axil_arready s_axil_rvalid s_axil_rdata s_axil_rresp irq}]
set reset_inputs   [get_ports {core_rst_n lite_rst_n sb_rst_n}]
set test_inputs    [get_ports {test_mode scan_en}]
set clock_inputs   [get_ports {core_clk lite_clk sb_clk}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $lite_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $test_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_lane_in scan_top_in}]
set_load 10 $stream_outputs
set_load 10 $lite_outputs
set_load 10 [get_ports {scan_lane_out scan_top_out}]

# North edge streams, core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 425 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 425 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# West edge register interface, lite_clk
set lite_outside [at_mean_arrival lite_clk]
set_input_delay  {*}$lite_outside -max 940 $lite_inputs
set_input_delay  {*}$lite_outside -min 0   $lite_inputs
set_output_delay {*}$lite_outside -max 940 $lite_outputs
set_output_delay {*}$lite_outside -min 0   $lite_outputs

# Scan enable and test mode, timed only where the flow leaves them free
set_input_delay  {*}$core_outside -max 471.5 $test_inputs
set_input_delay  {*}$core_outside -min 0     $test_inputs

# The free enable of the flow changes only between shift and capture, at the
# 10 ns shift clock, so its paths get that period. Timed at the core clock it
# would only grow its tree with late-path buffers, and the lanes' views put
# their own enable trees behind its pins.
if {[info exists ::env(SGE_SCAN_FREE)]} {
    set_max_delay 10000 -from [get_ports scan_en]
}

# Chain outputs, half the period of each chain's clock, cut by the false path
# of the mode section
set sb_outside [at_mean_arrival sb_clk]
set_output_delay {*}$core_outside -max 471.5 [get_ports {scan_lane_out scan_top_out[0]}]
set_output_delay {*}$core_outside -min 0     [get_ports {scan_lane_out scan_top_out[0]}]
set_output_delay {*}$lite_outside -max 943   [get_ports {scan_top_out[1]}]
set_output_delay {*}$lite_outside -min 0     [get_ports {scan_top_out[1]}]
set_output_delay {*}$sb_outside   -max 5000  [get_ports {scan_top_out[2]}]
set_output_delay {*}$sb_outside   -min 0     [get_ports {scan_top_out[2]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its domain's
# synchronizer, which also passes the raw reset through an AND gate. Every path
# from a reset port is held to one period of its own clock, with no hold check.
# The zero input delay on its own clock gives each reset port a startpoint.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock lite_clk [get_ports lite_rst_n]
set_input_delay 0 -clock sb_clk   [get_ports sb_rst_n]
set_max_delay -ignore_clock_latency 943   -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1886  -from [get_ports lite_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports sb_rst_n]
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Sideband crossings
# ----------------------------------------------------------------------------

# sb_clk is asynchronous to lite_clk. The configuration bridge crosses by a
# synchronized request and acknowledge with its fields held steady, and the
# sideband reset state by a synchronizer. Each path is held to one lite_clk
# period, so its data settles before the synchronized flag is seen.
set_max_delay -ignore_clock_latency 1886 -from [get_clocks lite_clk] -to [get_clocks sb_clk]
set_max_delay -ignore_clock_latency 1886 -from [get_clocks sb_clk]   -to [get_clocks lite_clk]
set_false_path -hold -from [get_clocks lite_clk] -to [get_clocks sb_clk]
set_false_path -hold -from [get_clocks sb_clk]   -to [get_clocks lite_clk]

# ----------------------------------------------------------------------------
# PHY
# ----------------------------------------------------------------------------

# Transmit setup and hold, receive clock to output and the clock insertion at
# the PHY pins come from its Liberty views, and need no constraint here.
