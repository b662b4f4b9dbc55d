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
