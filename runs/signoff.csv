name,figure,value
fal_lane,bench_luma_latency_cycles,6
fal_lane,bench_pairs_per_cycle,8
fal_lane,bench_record_latency_cycles,15
fal_lane,bench_workload_end_ns,406850
fal_lane,bench_workload_start_ns,19166.5
fal_lane,cell_area_um2,311716
fal_lane,core_area_um2,582687
fal_lane,die_area_um2,596393
fal_lane,excepted_endpoints,0
fal_lane,exceptions,2
fal_lane,hold_slack_ns,0.096201
fal_lane,period_ns,6.73
fal_lane,power_mw,11.6259
fal_lane,setup_slack_ns,0.196821
fal_lane,synth_cells,15749
fal_lane,timed_endpoints,13184
fal_lane,wire_length_um,1.14703e+06
fal_top,bench_luma_latency_cycles,6
fal_top,bench_pairs_per_cycle,8
fal_top,bench_record_latency_cycles,15
fal_top,bench_workload_end_ns,406850
fal_top,bench_workload_start_ns,19166.5
fal_top,cell_area_um2,321628
fal_top,core_area_um2,4.70134e+06
fal_top,die_area_um2,4.82083e+06
fal_top,excepted_endpoints,1630
fal_top,exceptions,14
fal_top,hold_slack_ns,0.114534
fal_top,max_delays_ns,6.73
fal_top,period_ns,6.73
fal_top,power_mw,61.2783
fal_top,setup_slack_ns,0.504341
fal_top,synth_cells,8452
fal_top,timed_endpoints,15086
fal_top,wire_length_um,1.92165e+06
