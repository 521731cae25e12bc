name,figure,value
corr_slice,bench_lookup_idle_cycles,0
corr_slice,bench_lookup_latency_max,14
corr_slice,bench_row_build_cycles,15104
corr_slice,cell_area_um2,5869.53
corr_slice,core_area_um2,22227.5
corr_slice,die_area_um2,22288.6
corr_slice,excepted_endpoints,0
corr_slice,exceptions,4
corr_slice,hold_slack_ns,0.000245
corr_slice,period_ns,0.909
corr_slice,power_mw,44.0419
corr_slice,setup_slack_ns,0.005221
corr_slice,synth_cells,34010
corr_slice,timed_endpoints,29084
corr_slice,wire_length_um,340154
