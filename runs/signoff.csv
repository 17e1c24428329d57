name,figure,value
kcal_lane,bench_burst_cycles,512
kcal_lane,bench_idle_end_ns,17923
kcal_lane,bench_idle_start_ns,975
kcal_lane,bench_latency_cycles,11
kcal_lane,bench_one_lane_end_ns,125797
kcal_lane,bench_one_lane_start_ns,116865
kcal_lane,bench_workload_end_ns,454300
kcal_lane,bench_workload_start_ns,449706
kcal_lane,cell_area_um2,270133
kcal_lane,core_area_um2,1.14777e+06
kcal_lane,die_area_um2,1.1668e+06
kcal_lane,excepted_endpoints,0
kcal_lane,exceptions,9
kcal_lane,hold_slack_ns,0.049489
kcal_lane,period_ns,8.474
kcal_lane,power_mw,36.8471
kcal_lane,setup_slack_ns,0.183642
kcal_lane,synth_cells,14392
kcal_lane,timed_endpoints,18512
kcal_lane,wire_length_um,822901
kcal_lane-compact,bench_burst_cycles,512
kcal_lane-compact,bench_idle_end_ns,18600
kcal_lane-compact,bench_idle_start_ns,1659
kcal_lane-compact,bench_latency_cycles,11
kcal_lane-compact,bench_one_lane_end_ns,125797
kcal_lane-compact,bench_one_lane_start_ns,116865
kcal_lane-compact,bench_workload_end_ns,454300
kcal_lane-compact,bench_workload_start_ns,449706
kcal_lane-compact,cell_area_um2,277422
kcal_lane-compact,core_area_um2,961487
kcal_lane-compact,die_area_um2,979384
kcal_lane-compact,excepted_endpoints,0
kcal_lane-compact,exceptions,9
kcal_lane-compact,hold_slack_ns,0.099327
kcal_lane-compact,period_ns,8.474
kcal_lane-compact,power_mw,36.9969
kcal_lane-compact,setup_slack_ns,0.054361
kcal_lane-compact,synth_cells,14392
kcal_lane-compact,timed_endpoints,18512
kcal_lane-compact,wire_length_um,850289
kinglet_cal,bench_burst_cycles,512
kinglet_cal,bench_idle_end_ns,17923
kinglet_cal,bench_idle_start_ns,975
kinglet_cal,bench_latency_cycles,11
kinglet_cal,bench_one_lane_end_ns,125797
kinglet_cal,bench_one_lane_start_ns,116865
kinglet_cal,bench_workload_end_ns,454300
kinglet_cal,bench_workload_start_ns,449706
kinglet_cal,cell_area_um2,192390
kinglet_cal,core_area_um2,5.2762e+06
kinglet_cal,die_area_um2,6.08965e+06
kinglet_cal,excepted_endpoints,354
kinglet_cal,exceptions,13
kinglet_cal,hold_slack_ns,0.05475
kinglet_cal,max_delays_ns,48.474
kinglet_cal,period_ns,8.474
kinglet_cal,power_mw,170.317
kinglet_cal,setup_slack_ns,0.10415
kinglet_cal,synth_cells,6308
kinglet_cal,timed_endpoints,11749
kinglet_cal,wire_length_um,1.53858e+06
kinglet_cal-compact,bench_burst_cycles,512
kinglet_cal-compact,bench_idle_end_ns,18702
kinglet_cal-compact,bench_idle_start_ns,1759
kinglet_cal-compact,bench_latency_cycles,11
kinglet_cal-compact,bench_one_lane_end_ns,128101
kinglet_cal-compact,bench_one_lane_start_ns,119165
kinglet_cal-compact,bench_workload_end_ns,464104
kinglet_cal-compact,bench_workload_start_ns,459506
kinglet_cal-compact,cell_area_um2,199967
kinglet_cal-compact,core_area_um2,4.51721e+06
kinglet_cal-compact,die_area_um2,5.27419e+06
kinglet_cal-compact,excepted_endpoints,360
kinglet_cal-compact,exceptions,13
kinglet_cal-compact,hold_slack_ns,0.072056
kinglet_cal-compact,max_delays_ns,48.474
kinglet_cal-compact,period_ns,8.474
kinglet_cal-compact,power_mw,170.407
kinglet_cal-compact,setup_slack_ns,0.201766
kinglet_cal-compact,synth_cells,6388
kinglet_cal-compact,timed_endpoints,11929
kinglet_cal-compact,wire_length_um,1.5003e+06
kinglet_cal-eco1,bench_burst_cycles,512
kinglet_cal-eco1,bench_idle_end_ns,18600
kinglet_cal-eco1,bench_idle_start_ns,1659
kinglet_cal-eco1,bench_latency_cycles,11
kinglet_cal-eco1,bench_one_lane_end_ns,125797
kinglet_cal-eco1,bench_one_lane_start_ns,116865
kinglet_cal-eco1,bench_workload_end_ns,454300
kinglet_cal-eco1,bench_workload_start_ns,449706
kinglet_cal-eco1,cell_area_um2,195086
kinglet_cal-eco1,core_area_um2,5.2762e+06
kinglet_cal-eco1,die_area_um2,6.08965e+06
kinglet_cal-eco1,excepted_endpoints,354
kinglet_cal-eco1,exceptions,13
kinglet_cal-eco1,hold_slack_ns,0.068035
kinglet_cal-eco1,max_delays_ns,48.474
kinglet_cal-eco1,period_ns,8.474
kinglet_cal-eco1,power_mw,170.429
kinglet_cal-eco1,setup_slack_ns,0.086397
kinglet_cal-eco1,synth_cells,6379
kinglet_cal-eco1,timed_endpoints,11914
kinglet_cal-eco1,wire_length_um,1.56976e+06
