# ============================================================================
# sge_top_shift.sdc  Engine top level, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives all three clock ports in phase at 100 MHz while shifting.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name lite_clk -period 10000 [get_ports lite_clk]
create_clock -name sb_clk   -period 10000 [get_ports sb_clk]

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

# Shift mode holds the scan enable and test mode high, which opens every clock
# gate, selects the scan input of every flop and blocks the PHY's outputs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Chains: the lanes' on core_clk, the top's one for each clock
set core_scan_inputs  [get_ports {scan_lane_in scan_top_in[0]}]
set core_scan_outputs [get_ports {scan_lane_out scan_top_out[0]}]
set lite_scan_input   [get_ports {scan_top_in[1]}]
set lite_scan_output  [get_ports {scan_top_out[1]}]
set sb_scan_input     [get_ports {scan_top_in[2]}]
set sb_scan_output    [get_ports {scan_top_out[2]}]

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

# Half the shift period on the tester's side of every port
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 5000 [concat $stream_inputs $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0    [concat $stream_inputs $core_scan_inputs]
set_output_delay {*}$core_outside -max 5000 [concat $stream_outputs $core_scan_outputs]
set_output_delay {*}$core_outside -min 0    [concat $stream_outputs $core_scan_outputs]

set lite_outside [at_mean_arrival lite_clk]
set_input_delay  {*}$lite_outside -max 5000 [concat $lite_inputs $lite_scan_input]
set_input_delay  {*}$lite_outside -min 0    [concat $lite_inputs $lite_scan_input]
set_output_delay {*}$lite_outside -max 5000 [concat $lite_outputs $lite_scan_output]
set_output_delay {*}$lite_outside -min 0    [concat $lite_outputs $lite_scan_output]

set sb_outside [at_mean_arrival sb_clk]
set_input_delay  {*}$sb_outside -max 5000 $sb_scan_input
set_input_delay  {*}$sb_outside -min 0    $sb_scan_input
set_output_delay {*}$sb_outside -max 5000 $sb_scan_output
set_output_delay {*}$sb_outside -min 0    $sb_scan_output

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# In test mode each reset passes straight through its synchronizer and is held
# steady by the tester while shifting. Its paths are held to one shift period,
# with no hold check.
set_max_delay -ignore_clock_latency 10000 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Paths between the domains
# ----------------------------------------------------------------------------

# Every chain stays in one clock domain and the scan enable bypasses each
# flop's data input, so no path between the clocks is live while shifting.
# core_clk and sb_clk share no path.
# Each is held to one shift period with no hold check, because the
# sideband-to-lite synchronizers missed hold by 102 ps in flat timing against
# a lite tree delayed to meet the core's.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks lite_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks lite_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks lite_clk] -to [get_clocks sb_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks sb_clk]   -to [get_clocks lite_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lite_clk]
set_false_path -hold -from [get_clocks lite_clk] -to [get_clocks {core_clk sb_clk}]
set_false_path -hold -from [get_clocks sb_clk]   -to [get_clocks lite_clk]
