name,figure,value
hsr_tile,bench_cycles,8614
hsr_tile,bench_depth_tests_per_clock,64
hsr_tile,bench_peak_end_ns,7687.81
hsr_tile,bench_peak_start_ns,3945.98
hsr_tile,cell_area_um2,4695.07
hsr_tile,core_area_um2,8258.7
hsr_tile,die_area_um2,8679.77
hsr_tile,excepted_endpoints,0
hsr_tile,exceptions,4
hsr_tile,hold_slack_ns,0.003158
hsr_tile,period_ns,0.943
hsr_tile,power_mw,6.88161
hsr_tile,setup_slack_ns,0.034934
hsr_tile,synth_cells,31580
hsr_tile,timed_endpoints,19236
hsr_tile,wire_length_um,158345
hsr_top,bench_cycles,8614
hsr_top,bench_depth_tests_per_clock,64
hsr_top,bench_peak_end_ns,7687.81
hsr_top,bench_peak_start_ns,3945.98
hsr_top,cell_area_um2,4974.9
hsr_top,core_area_um2,150007
hsr_top,die_area_um2,153832
hsr_top,excepted_endpoints,312
hsr_top,exceptions,16
hsr_top,hold_slack_ns,0.003482
hsr_top,max_delays_ns,0.943
hsr_top,period_ns,0.943
hsr_top,power_mw,129.925
hsr_top,setup_slack_ns,0.005417
hsr_top,synth_cells,22901
hsr_top,timed_endpoints,60390
hsr_top,wire_length_um,899767
