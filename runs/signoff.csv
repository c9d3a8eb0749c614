name,figure,value
vrs_sampler,bench_cycles,17371
vrs_sampler,bench_lane_occupancy,0.9326
vrs_sampler,bench_samples_per_cycle,1
vrs_sampler,cell_area_um2,7730.72
vrs_sampler,core_area_um2,20729.4
vrs_sampler,die_area_um2,22296.4
vrs_sampler,excepted_endpoints,2362
vrs_sampler,exceptions,18
vrs_sampler,hold_slack_ns,0.006802
vrs_sampler,lane_occupancy,0.9326
vrs_sampler,max_delays_ns,1
vrs_sampler,multicycles,7
vrs_sampler,period_ns,1
vrs_sampler,power_mw,65.2488
vrs_sampler,setup_slack_ns,0.026885
vrs_sampler,synth_cells,45098
vrs_sampler,timed_endpoints,41298
vrs_sampler,wire_length_um,329455
vrs_sampler-1.1,bench_cycles,17371
vrs_sampler-1.1,bench_lane_occupancy,0.9326
vrs_sampler-1.1,bench_samples_per_cycle,1
vrs_sampler-1.1,cell_area_um2,7734.34
vrs_sampler-1.1,core_area_um2,20729.4
vrs_sampler-1.1,die_area_um2,22296.4
vrs_sampler-1.1,excepted_endpoints,2362
vrs_sampler-1.1,exceptions,18
vrs_sampler-1.1,hold_slack_ns,0.009311
vrs_sampler-1.1,lane_occupancy,0.9326
vrs_sampler-1.1,max_delays_ns,1
vrs_sampler-1.1,multicycles,7
vrs_sampler-1.1,period_ns,1
vrs_sampler-1.1,power_mw,65.2551
vrs_sampler-1.1,setup_slack_ns,0.026885
vrs_sampler-1.1,synth_cells,45126
vrs_sampler-1.1,timed_endpoints,41298
vrs_sampler-1.1,wire_length_um,331528
vrs_sampler-1.3,bench_cycles,17371
vrs_sampler-1.3,bench_lane_occupancy,0.9326
vrs_sampler-1.3,bench_samples_per_cycle,1
vrs_sampler-1.3,cell_area_um2,7864.95
vrs_sampler-1.3,core_area_um2,20729.4
vrs_sampler-1.3,die_area_um2,22296.4
vrs_sampler-1.3,excepted_endpoints,2362
vrs_sampler-1.3,exceptions,18
vrs_sampler-1.3,hold_slack_ns,0.006738
vrs_sampler-1.3,lane_occupancy,0.9326
vrs_sampler-1.3,max_delays_ns,1
vrs_sampler-1.3,multicycles,7
vrs_sampler-1.3,period_ns,1
vrs_sampler-1.3,power_mw,65.3545
vrs_sampler-1.3,setup_slack_ns,0.026738
vrs_sampler-1.3,synth_cells,45126
vrs_sampler-1.3,timed_endpoints,41298
vrs_sampler-1.3,wire_length_um,332937
vrs_sampler-1.4,bench_cycles,17411
vrs_sampler-1.4,bench_lane_occupancy,0.9326
vrs_sampler-1.4,bench_samples_per_cycle,1
vrs_sampler-1.4,cell_area_um2,7864.95
vrs_sampler-1.4,core_area_um2,20729.4
vrs_sampler-1.4,die_area_um2,22296.4
vrs_sampler-1.4,excepted_endpoints,2366
vrs_sampler-1.4,exceptions,18
vrs_sampler-1.4,hold_slack_ns,0.009452
vrs_sampler-1.4,lane_occupancy,0.9326
vrs_sampler-1.4,max_delays_ns,1
vrs_sampler-1.4,multicycles,7
vrs_sampler-1.4,period_ns,1
vrs_sampler-1.4,power_mw,65.3666
vrs_sampler-1.4,setup_slack_ns,0.026726
vrs_sampler-1.4,synth_cells,45261
vrs_sampler-1.4,timed_endpoints,41300
vrs_sampler-1.4,wire_length_um,336125
vrs_sampler-1.5,bench_cycles,17411
vrs_sampler-1.5,bench_lane_occupancy,0.9326
vrs_sampler-1.5,bench_samples_per_cycle,1
vrs_sampler-1.5,cell_area_um2,7870.87
vrs_sampler-1.5,core_area_um2,20729.4
vrs_sampler-1.5,die_area_um2,22296.4
vrs_sampler-1.5,excepted_endpoints,2362
vrs_sampler-1.5,exceptions,18
vrs_sampler-1.5,hold_slack_ns,0.012026
vrs_sampler-1.5,lane_occupancy,0.9326
vrs_sampler-1.5,max_delays_ns,1
vrs_sampler-1.5,multicycles,7
vrs_sampler-1.5,period_ns,1
vrs_sampler-1.5,power_mw,51.2152
vrs_sampler-1.5,setup_slack_ns,0.025543
vrs_sampler-1.5,synth_cells,45140
vrs_sampler-1.5,timed_endpoints,41322
vrs_sampler-1.5,wire_length_um,326356
vrs_sampler-1.6,bench_cycles,17411
vrs_sampler-1.6,bench_lane_occupancy,0.9326
vrs_sampler-1.6,bench_samples_per_cycle,1
vrs_sampler-1.6,cell_area_um2,7870.85
vrs_sampler-1.6,core_area_um2,20729.4
vrs_sampler-1.6,die_area_um2,22296.4
vrs_sampler-1.6,excepted_endpoints,2362
vrs_sampler-1.6,exceptions,18
vrs_sampler-1.6,hold_slack_ns,0.011407
vrs_sampler-1.6,lane_occupancy,0.9326
vrs_sampler-1.6,max_delays_ns,1
vrs_sampler-1.6,multicycles,7
vrs_sampler-1.6,period_ns,1
vrs_sampler-1.6,power_mw,51.1617
vrs_sampler-1.6,setup_slack_ns,0.030139
vrs_sampler-1.6,synth_cells,44854
vrs_sampler-1.6,timed_endpoints,41354
vrs_sampler-1.6,wire_length_um,330810
vrs_sampler-2.0,bench_cycles,17411
vrs_sampler-2.0,bench_lane_occupancy,0.9326
vrs_sampler-2.0,bench_samples_per_cycle,1
vrs_sampler-2.0,cell_area_um2,8015.31
vrs_sampler-2.0,core_area_um2,20832.5
vrs_sampler-2.0,die_area_um2,22125.5
vrs_sampler-2.0,excepted_endpoints,2362
vrs_sampler-2.0,exceptions,18
vrs_sampler-2.0,hold_slack_ns,0.014245
vrs_sampler-2.0,lane_occupancy,0.9326
vrs_sampler-2.0,max_delays_ns,1
vrs_sampler-2.0,multicycles,7
vrs_sampler-2.0,period_ns,1
vrs_sampler-2.0,power_mw,51.6847
vrs_sampler-2.0,setup_slack_ns,0.023059
vrs_sampler-2.0,synth_cells,45140
vrs_sampler-2.0,timed_endpoints,41322
vrs_sampler-2.0,wire_length_um,283481
vrs_sampler-2.1,bench_cycles,17411
vrs_sampler-2.1,bench_lane_occupancy,0.9326
vrs_sampler-2.1,bench_samples_per_cycle,1
vrs_sampler-2.1,cell_area_um2,7905.14
vrs_sampler-2.1,core_area_um2,20832.5
vrs_sampler-2.1,die_area_um2,22125.5
vrs_sampler-2.1,excepted_endpoints,2362
vrs_sampler-2.1,exceptions,18
vrs_sampler-2.1,hold_slack_ns,0.010067
vrs_sampler-2.1,lane_occupancy,0.9326
vrs_sampler-2.1,max_delays_ns,1
vrs_sampler-2.1,multicycles,7
vrs_sampler-2.1,period_ns,1
vrs_sampler-2.1,power_mw,51.5359
vrs_sampler-2.1,setup_slack_ns,0.031143
vrs_sampler-2.1,synth_cells,44854
vrs_sampler-2.1,timed_endpoints,41354
vrs_sampler-2.1,wire_length_um,284595
vrs_sampler_1100,bench_cycles,17400
vrs_sampler_1100,bench_lane_occupancy,0.9326
vrs_sampler_1100,bench_samples_per_cycle,1
vrs_sampler_1100,cell_area_um2,7971.37
vrs_sampler_1100,core_area_um2,20729.4
vrs_sampler_1100,die_area_um2,22296.4
vrs_sampler_1100,excepted_endpoints,2362
vrs_sampler_1100,exceptions,18
vrs_sampler_1100,hold_slack_ns,0.011402
vrs_sampler_1100,lane_occupancy,0.9326
vrs_sampler_1100,max_delays_ns,0.909
vrs_sampler_1100,multicycles,7
vrs_sampler_1100,period_ns,0.909
vrs_sampler_1100,power_mw,71.3978
vrs_sampler_1100,setup_slack_ns,0.022695
vrs_sampler_1100,synth_cells,46277
vrs_sampler_1100,timed_endpoints,41298
vrs_sampler_1100,wire_length_um,330564
