name,figure,value
prx,bench_cycles,2057
prx,bench_first_beat_latency_cycles,14
prx,bench_primitives_per_cycle,2.4
prx,bench_window_gap_cycles,12
prx,cell_area_um2,15020.7
prx,core_area_um2,42328.9
prx,die_area_um2,44125.2
prx,excepted_endpoints,9448
prx,exceptions,12
prx,hold_slack_ns,0.005137
prx,max_delays_ns,26.222
prx,period_ns,0.741
prx,power_mw,141.25
prx,setup_slack_ns,0.034762
prx,synth_cells,70923
prx,timed_endpoints,87481
prx,wire_length_um,941480
prx_1500,bench_cycles,2180
prx_1500,bench_first_beat_latency_cycles,14
prx_1500,bench_primitives_per_cycle,2.36
prx_1500,bench_window_gap_cycles,12
prx_1500,cell_area_um2,15315.7
prx_1500,core_area_um2,42328.9
prx_1500,die_area_um2,44125.2
prx_1500,excepted_endpoints,9398
prx_1500,exceptions,12
prx_1500,hold_slack_ns,0.010506
prx_1500,max_delays_ns,26.074
prx_1500,period_ns,0.667
prx_1500,power_mw,153.34
prx_1500,setup_slack_ns,0.025159
prx_1500,synth_cells,70256
prx_1500,timed_endpoints,87527
prx_1500,wire_length_um,919978
prx_eco1,bench_cycles,2057
prx_eco1,bench_first_beat_latency_cycles,14
prx_eco1,bench_primitives_per_cycle,2.4
prx_eco1,bench_window_gap_cycles,12
prx_eco1,cell_area_um2,15094.9
prx_eco1,core_area_um2,42328.9
prx_eco1,die_area_um2,44125.2
prx_eco1,excepted_endpoints,9394
prx_eco1,exceptions,12
prx_eco1,hold_slack_ns,0.010499
prx_eco1,max_delays_ns,26.222
prx_eco1,period_ns,0.741
prx_eco1,power_mw,141.859
prx_eco1,setup_slack_ns,0.033001
prx_eco1,synth_cells,69774
prx_eco1,timed_endpoints,87524
prx_eco1,wire_length_um,932660
