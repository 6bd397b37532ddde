name,figure,value
bf_slice,bench_lanes,3
bf_slice,bench_power_pass_cycles,165
bf_slice,bench_subcarrier_cycles,86
bf_slice,bench_symbol_latency_cycles,22744
bf_slice,cell_area_um2,7609.71
bf_slice,core_area_um2,35492.8
bf_slice,die_area_um2,35902.7
bf_slice,excepted_endpoints,0
bf_slice,exceptions,2
bf_slice,hold_slack_ns,0.002824
bf_slice,period_ns,0.94118
bf_slice,power_mw,76.3293
bf_slice,setup_slack_ns,0.010653
bf_slice,synth_cells,39685
bf_slice,timed_endpoints,33412
bf_slice,wire_length_um,380149
bf_top,bench_lanes,3
bf_top,bench_power_pass_cycles,165
bf_top,bench_subcarrier_cycles,86
bf_top,bench_symbol_latency_cycles,22744
bf_top,cell_area_um2,8598.5
bf_top,core_area_um2,392087
bf_top,die_area_um2,394901
bf_top,excepted_endpoints,934
bf_top,exceptions,25
bf_top,hold_slack_ns,-0.678009
bf_top,max_delays_ns,19.0793
bf_top,period_ns,8.1381
bf_top,power_mw,632.548
bf_top,setup_slack_ns,-0.49713
bf_top,subcarrier_cycles_over_bound,0
bf_top,symbol_latency_over_bound,-3256
bf_top,synth_cells,39817
bf_top,timed_endpoints,40922
bf_top,wire_length_um,1.12323e+06
