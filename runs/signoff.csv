name,figure,value
oau_slice,bench_bist_cycles,3589
oau_slice,bench_interleaved_lines_per_kcycle,1000
oau_slice,bench_l2_lines_per_kcycle,1000
oau_slice,bench_line_release_cycles,9
oau_slice,bench_record_beats_per_kcycle,1000
oau_slice,bench_rsv_hit_cycles,4
oau_slice,cell_area_um2,2928.7
oau_slice,core_area_um2,11194.4
oau_slice,die_area_um2,11781.2
oau_slice,excepted_endpoints,314
oau_slice,exceptions,14
oau_slice,hold_slack_ns,0.003766
oau_slice,max_delays_ns,0.74
oau_slice,period_ns,0.7407
oau_slice,power_mw,152.287
oau_slice,setup_slack_ns,-0.007998
oau_slice,synth_cells,12229
oau_slice,timed_endpoints,35318
oau_slice,wire_length_um,225801
