name,figure,value
sge_lane,bench_beats_per_kcycle,1000
sge_lane,bench_cycles,9370
sge_lane,bench_dense4_bytes_per_kcycle,8000
sge_lane,bench_dense8_bytes_per_kcycle,16000
sge_lane,bench_pin_latency_cycles,205
sge_lane,bench_retire_meet_lane_slots,255
sge_lane,bench_sectors_per_kcycle,1750
sge_lane,bench_sectors_per_kcycle_long,1750
sge_lane,bench_sectors_per_kcycle_short,1750
sge_lane,bench_slot_lifetime_cycles,220
sge_lane,bench_slot_overhead_cycles,10
sge_lane,cell_area_um2,5323.09
sge_lane,core_area_um2,13996.5
sge_lane,die_area_um2,13996.5
sge_lane,excepted_endpoints,0
sge_lane,exceptions,2
sge_lane,hold_slack_ns,0.008904
sge_lane,period_ns,0.943
sge_lane,power_mw,69.2049
sge_lane,setup_slack_ns,0.064485
sge_lane,synth_cells,27640
sge_lane,timed_endpoints,32232
sge_lane,wire_length_um,246226
