name,figure,value
fal_lane,bench_luma_latency_cycles,6
fal_lane,bench_pairs_per_cycle,8
fal_lane,bench_record_latency_cycles,15
fal_lane,bench_workload_end_ns,512771
fal_lane,bench_workload_start_ns,22546.5
fal_lane,cell_area_um2,308384
fal_lane,core_area_um2,592510
fal_lane,die_area_um2,605828
fal_lane,excepted_endpoints,0
fal_lane,exceptions,2
fal_lane,hold_slack_ns,0.074896
fal_lane,period_ns,8.51
fal_lane,power_mw,8.49775
fal_lane,setup_slack_ns,0.932107
fal_lane,synth_cells,16013
fal_lane,timed_endpoints,13334
fal_lane,wire_length_um,1.13848e+06
fal_top,bench_luma_latency_cycles,6
fal_top,bench_pairs_per_cycle,8
fal_top,bench_record_latency_cycles,15
fal_top,bench_workload_end_ns,512771
fal_top,bench_workload_start_ns,22546.5
fal_top,cell_area_um2,344297
fal_top,core_area_um2,4.61602e+06
fal_top,die_area_um2,4.73407e+06
fal_top,excepted_endpoints,1602
fal_top,exceptions,14
fal_top,hold_slack_ns,0.098164
fal_top,max_delays_ns,8.5
fal_top,period_ns,8.51
fal_top,power_mw,55.4781
fal_top,setup_slack_ns,0.610884
fal_top,synth_cells,11463
fal_top,timed_endpoints,14944
fal_top,wire_length_um,1.88619e+06
fal_top-eco,bench_luma_latency_cycles,6
fal_top-eco,bench_pairs_per_cycle,8
fal_top-eco,bench_record_latency_cycles,15
fal_top-eco,bench_workload_end_ns,512771
fal_top-eco,bench_workload_start_ns,22546.5
fal_top-eco,cell_area_um2,346149
fal_top-eco,core_area_um2,4.61602e+06
fal_top-eco,die_area_um2,4.73407e+06
fal_top-eco,excepted_endpoints,1620
fal_top-eco,exceptions,14
fal_top-eco,hold_slack_ns,0.098164
fal_top-eco,max_delays_ns,8.5
fal_top-eco,period_ns,8.51
fal_top-eco,power_mw,55.5464
fal_top-eco,setup_slack_ns,0.611088
fal_top-eco,synth_cells,11527
fal_top-eco,timed_endpoints,14998
fal_top-eco,wire_length_um,1.89653e+06
