name,figure,value
fal_lane,bench_luma_latency_cycles,6
fal_lane,bench_pairs_per_cycle,8
fal_lane,bench_record_latency_cycles,15
fal_lane,bench_workload_end_ns,512771
fal_lane,bench_workload_start_ns,22546.5
fal_lane,cell_area_um2,305982
fal_lane,core_area_um2,582687
fal_lane,die_area_um2,596393
fal_lane,excepted_endpoints,0
fal_lane,exceptions,2
fal_lane,hold_slack_ns,0.106759
fal_lane,period_ns,8.51
fal_lane,power_mw,7.12646
fal_lane,setup_slack_ns,1.07038
fal_lane,synth_cells,15686
fal_lane,timed_endpoints,13184
fal_lane,wire_length_um,1.1458e+06
fal_top,bench_luma_latency_cycles,6
fal_top,bench_pairs_per_cycle,8
fal_top,bench_record_latency_cycles,15
fal_top,bench_workload_end_ns,512771
fal_top,bench_workload_start_ns,22546.5
fal_top,cell_area_um2,318897
fal_top,core_area_um2,4.70134e+06
fal_top,die_area_um2,4.82083e+06
fal_top,excepted_endpoints,1630
fal_top,exceptions,14
fal_top,hold_slack_ns,0.080332
fal_top,max_delays_ns,8.5
fal_top,period_ns,8.51
fal_top,power_mw,40.7253
fal_top,setup_slack_ns,0.813736
fal_top,synth_cells,8301
fal_top,timed_endpoints,15084
fal_top,wire_length_um,1.89375e+06
fal_top-eco,bench_luma_latency_cycles,6
fal_top-eco,bench_pairs_per_cycle,8
fal_top-eco,bench_record_latency_cycles,15
fal_top-eco,bench_workload_end_ns,512771
fal_top-eco,bench_workload_start_ns,22546.5
fal_top-eco,cell_area_um2,318897
fal_top-eco,core_area_um2,4.70134e+06
fal_top-eco,die_area_um2,4.82083e+06
fal_top-eco,excepted_endpoints,1630
fal_top-eco,exceptions,14
fal_top-eco,hold_slack_ns,0.080332
fal_top-eco,max_delays_ns,8.5
fal_top-eco,period_ns,8.51
fal_top-eco,power_mw,39.1102
fal_top-eco,setup_slack_ns,0.813764
fal_top-eco,synth_cells,8294
fal_top-eco,timed_endpoints,15084
fal_top-eco,wire_length_um,1.89581e+06
