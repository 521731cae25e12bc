name,figure,value
corr_slice,bench_row_build_cycles,15104
corr_slice,cell_area_um2,5854.02
corr_slice,core_area_um2,22227.5
corr_slice,die_area_um2,22288.6
corr_slice,excepted_endpoints,0
corr_slice,exceptions,4
corr_slice,hold_slack_ns,0.004221
corr_slice,period_ns,0.909
corr_slice,power_mw,45.7387
corr_slice,setup_slack_ns,0.008332
corr_slice,synth_cells,34010
corr_slice,timed_endpoints,29084
corr_slice,wire_length_um,335953
jarrah_corr,bench_lookup_idle_cycles,0
jarrah_corr,bench_lookup_latency_max,14
jarrah_corr,bench_row_build_cycles,15104
jarrah_corr,cell_area_um2,6046.12
jarrah_corr,core_area_um2,243535
jarrah_corr,die_area_um2,243827
jarrah_corr,excepted_endpoints,20
jarrah_corr,exceptions,10
jarrah_corr,hold_slack_ns,-0.012317
jarrah_corr,max_delays_ns,2.727
jarrah_corr,period_ns,0.909
jarrah_corr,power_mw,380.645
jarrah_corr,setup_slack_ns,-0.020548
jarrah_corr,synth_cells,21584
jarrah_corr,timed_endpoints,35543
jarrah_corr,wire_length_um,1.05739e+06
