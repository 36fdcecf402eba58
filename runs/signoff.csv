name,figure,value
sge_lane,bench_beats_per_kcycle,1000
sge_lane,bench_cycles,9354
sge_lane,bench_dense4_bytes_per_kcycle,8000
sge_lane,bench_dense8_bytes_per_kcycle,16000
sge_lane,bench_pin_latency_cycles,202
sge_lane,bench_retire_meet_lane_slots,281
sge_lane,bench_sectors_per_kcycle,1750
sge_lane,bench_sectors_per_kcycle_long,1750
sge_lane,bench_sectors_per_kcycle_short,1750
sge_lane,bench_slot_lifetime_cycles,223
sge_lane,bench_slot_overhead_cycles,13
sge_lane,cell_area_um2,5350.13
sge_lane,core_area_um2,13504.1
sge_lane,die_area_um2,13504.1
sge_lane,excepted_endpoints,0
sge_lane,exceptions,2
sge_lane,hold_slack_ns,0.010674
sge_lane,period_ns,0.943
sge_lane,power_mw,69.8373
sge_lane,setup_slack_ns,0.078608
sge_lane,synth_cells,28395
sge_lane,timed_endpoints,32348
sge_lane,wire_length_um,262608
sge_top,bench_beats_per_kcycle,1000
sge_top,bench_cycles,46252
sge_top,bench_dense4_bytes_per_kcycle,8000
sge_top,bench_dense8_bytes_per_kcycle,16000
sge_top,bench_pin_latency_cycles,202
sge_top,bench_retire_meet_lane_slots,281
sge_top,bench_sectors_per_kcycle,1750
sge_top,bench_sectors_per_kcycle_long,1750
sge_top,bench_sectors_per_kcycle_short,1750
sge_top,bench_slot_lifetime_cycles,223
sge_top,bench_slot_overhead_cycles,13
sge_top,bench_window_retries_long,0
sge_top,bench_window_retries_short,9
sge_top,bench_window_sectors_long,35000
sge_top,bench_window_sectors_short,35000
sge_top,cell_area_um2,11046.3
sge_top,core_area_um2,198938
sge_top,die_area_um2,198938
sge_top,excepted_endpoints,1931
sge_top,exceptions,23
sge_top,hold_slack_ns,0.01421
sge_top,max_delays_ns,12.829
sge_top,period_ns,0.943
sge_top,power_mw,679.386
sge_top,setup_slack_ns,0.045746
sge_top,synth_cells,32663
sge_top,timed_endpoints,55333
sge_top,wire_length_um,1.27466e+06
