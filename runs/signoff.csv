name,figure,value
bf_slice,bench_lanes,3.0
bf_slice,bench_power_pass_cycles,165.0
bf_slice,bench_subcarrier_cycles,86.0
bf_slice,bench_symbol_latency_cycles,22744.0
bf_slice,cell_area_um2,7619.7996
bf_slice,core_area_um2,35492.79384
bf_slice,die_area_um2,35902.6668
bf_slice,excepted_endpoints,0
bf_slice,exceptions,2
bf_slice,hold_slack_ns,-0.00361
bf_slice,period_ns,0.94118
bf_slice,power_mw,76.46213082331064
bf_slice,setup_slack_ns,0.005071
bf_slice,synth_cells,39685
bf_slice,timed_endpoints,33412
bf_slice,wire_length_um,379366.838
