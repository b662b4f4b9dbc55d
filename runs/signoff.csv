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
prx_1500,cell_area_um2,15394.9
prx_1500,core_area_um2,42328.9
prx_1500,die_area_um2,44125.2
prx_1500,excepted_endpoints,9446
prx_1500,exceptions,12
prx_1500,hold_slack_ns,0.010524
prx_1500,max_delays_ns,26.074
prx_1500,period_ns,0.667
prx_1500,power_mw,153.408
prx_1500,setup_slack_ns,0.033489
prx_1500,synth_cells,70558
prx_1500,timed_endpoints,87479
prx_1500,wire_length_um,944329
prx_1500_eco1,bench_cycles,2180
prx_1500_eco1,bench_first_beat_latency_cycles,14
prx_1500_eco1,bench_primitives_per_cycle,2.36
prx_1500_eco1,bench_window_gap_cycles,12
prx_1500_eco1,cell_area_um2,15394.9
prx_1500_eco1,core_area_um2,42328.9
prx_1500_eco1,die_area_um2,44125.2
prx_1500_eco1,excepted_endpoints,9446
prx_1500_eco1,exceptions,12
prx_1500_eco1,hold_slack_ns,0.010524
prx_1500_eco1,max_delays_ns,26.074
prx_1500_eco1,period_ns,0.667
prx_1500_eco1,power_mw,153.413
prx_1500_eco1,setup_slack_ns,0.034312
prx_1500_eco1,synth_cells,70525
prx_1500_eco1,timed_endpoints,87479
prx_1500_eco1,wire_length_um,945922
prx_eco1,bench_cycles,2057
prx_eco1,bench_first_beat_latency_cycles,14
prx_eco1,bench_primitives_per_cycle,2.4
prx_eco1,bench_window_gap_cycles,12
prx_eco1,cell_area_um2,15141.5
prx_eco1,core_area_um2,42328.9
prx_eco1,die_area_um2,44125.2
prx_eco1,excepted_endpoints,9448
prx_eco1,exceptions,12
prx_eco1,hold_slack_ns,0.010518
prx_eco1,max_delays_ns,26.222
prx_eco1,period_ns,0.741
prx_eco1,power_mw,141.809
prx_eco1,setup_slack_ns,0.034772
prx_eco1,synth_cells,70923
prx_eco1,timed_endpoints,87481
prx_eco1,wire_length_um,945333
