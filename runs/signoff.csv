name,figure,value
denc_shard,bench_cache_depth_entries,12
denc_shard,bench_counter_read_cycles,50
denc_shard,bench_cycles,49601
denc_shard,bench_hit_keys_per_cycle,8
denc_shard,bench_hit_latency_cycles,7
denc_shard,bench_miss_keys_per_cycle,4.778
denc_shard,bench_miss_latency_cycles,17
denc_shard,bench_starve_every_2_lane0_max_latency_cycles,22
denc_shard,bench_starve_every_3_lane0_max_latency_cycles,22
denc_shard,bench_starve_every_5_offset_1_lane0_max_latency_cycles,22
denc_shard,bench_starve_every_5_offset_2_lane0_max_latency_cycles,22
denc_shard,bench_starve_every_5_offset_3_lane0_max_latency_cycles,22
denc_shard,bench_starve_every_5_offset_4_lane0_max_latency_cycles,22
denc_shard,bench_workload_end_ns,49580.5
denc_shard,bench_workload_hit_max_latency_cycles,7
denc_shard,bench_workload_hit_mean_latency_cycles,7
denc_shard,bench_workload_miss_max_latency_cycles,96
denc_shard,bench_workload_miss_mean_latency_cycles,33.42
denc_shard,bench_workload_miss_phase_cache_hits,0
denc_shard,bench_workload_miss_stalled_lane_cycles_percent,40.3
denc_shard,bench_workload_mixed_max_latency_cycles,76
denc_shard,bench_workload_mixed_mean_latency_cycles,31.37
denc_shard,bench_workload_start_ns,301.2
denc_shard,cell_area_um2,3785.45
denc_shard,core_area_um2,11587.8
denc_shard,die_area_um2,11954
denc_shard,excepted_endpoints,0
denc_shard,exceptions,4
denc_shard,hold_slack_ns,0.007042
denc_shard,period_ns,1
denc_shard,power_mw,32.7889
denc_shard,setup_slack_ns,0.004793
denc_shard,synth_cells,22570
denc_shard,timed_endpoints,16284
denc_shard,wire_length_um,205988
springbok_denc,bench_cache_depth_entries,12
springbok_denc,bench_counter_read_cycles,50
springbok_denc,bench_cycles,49601
springbok_denc,bench_hit_keys_per_cycle,8
springbok_denc,bench_hit_latency_cycles,7
springbok_denc,bench_miss_keys_per_cycle,4.778
springbok_denc,bench_miss_latency_cycles,17
springbok_denc,bench_starve_every_2_lane0_max_latency_cycles,22
springbok_denc,bench_starve_every_3_lane0_max_latency_cycles,22
springbok_denc,bench_starve_every_5_offset_1_lane0_max_latency_cycles,22
springbok_denc,bench_starve_every_5_offset_2_lane0_max_latency_cycles,22
springbok_denc,bench_starve_every_5_offset_3_lane0_max_latency_cycles,22
springbok_denc,bench_starve_every_5_offset_4_lane0_max_latency_cycles,22
springbok_denc,bench_workload_end_ns,49580.5
springbok_denc,bench_workload_hit_max_latency_cycles,7
springbok_denc,bench_workload_hit_mean_latency_cycles,7
springbok_denc,bench_workload_miss_max_latency_cycles,96
springbok_denc,bench_workload_miss_mean_latency_cycles,33.42
springbok_denc,bench_workload_miss_phase_cache_hits,0
springbok_denc,bench_workload_miss_stalled_lane_cycles_percent,40.3
springbok_denc,bench_workload_mixed_max_latency_cycles,76
springbok_denc,bench_workload_mixed_mean_latency_cycles,31.37
springbok_denc,bench_workload_start_ns,301.2
springbok_denc,cell_area_um2,3764.5
springbok_denc,core_area_um2,138011
springbok_denc,die_area_um2,141280
springbok_denc,excepted_endpoints,270
springbok_denc,exceptions,12
springbok_denc,hold_slack_ns,0.010356
springbok_denc,max_delays_ns,11
springbok_denc,period_ns,1
springbok_denc,power_mw,283.178
springbok_denc,setup_slack_ns,0.03427
springbok_denc,synth_cells,16779
springbok_denc,timed_endpoints,19120
springbok_denc,wire_length_um,482237
