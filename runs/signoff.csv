name,figure,value
oau,bench_bist_cycles,3589
oau,bench_interleaved_lines_per_kcycle,1000
oau,bench_l2_lines_per_kcycle,1000
oau,bench_line_release_cycles,9
oau,bench_record_beats_per_kcycle,1000
oau,bench_rsv_hit_cycles,4
oau,cell_area_um2,4545.05
oau,core_area_um2,88380.2
oau,die_area_um2,89079.9
oau,excepted_endpoints,606
oau,exceptions,14
oau,hold_slack_ns,0.008716
oau,max_delays_ns,0.74
oau,period_ns,0.7407
oau,power_mw,706.42
oau,setup_slack_ns,0.01352
oau,synth_cells,22818
oau,timed_endpoints,46116
oau,wire_length_um,284364
oau_eco,bench_bist_cycles,3589
oau_eco,bench_interleaved_lines_per_kcycle,1000
oau_eco,bench_l2_lines_per_kcycle,1000
oau_eco,bench_line_release_cycles,9
oau_eco,bench_record_beats_per_kcycle,1000
oau_eco,bench_rsv_hit_cycles,4
oau_eco,cell_area_um2,4618.46
oau_eco,core_area_um2,88380.2
oau_eco,die_area_um2,89079.9
oau_eco,excepted_endpoints,606
oau_eco,exceptions,14
oau_eco,hold_slack_ns,0.006856
oau_eco,max_delays_ns,0.74
oau_eco,period_ns,0.7407
oau_eco,power_mw,708.195
oau_eco,setup_slack_ns,0.00709
oau_eco,synth_cells,22663
oau_eco,timed_endpoints,46101
oau_eco,wire_length_um,288047
oau_intake,bench_bist_cycles,3589
oau_intake,bench_interleaved_lines_per_kcycle,1000
oau_intake,bench_l2_lines_per_kcycle,1000
oau_intake,bench_line_release_cycles,9
oau_intake,bench_record_beats_per_kcycle,1000
oau_intake,bench_rsv_hit_cycles,4
oau_intake,cell_area_um2,13142.9
oau_intake,core_area_um2,19552.8
oau_intake,die_area_um2,20240.3
oau_intake,excepted_endpoints,364
oau_intake,exceptions,14
oau_intake,hold_slack_ns,0.00579
oau_intake,max_delays_ns,0.74
oau_intake,period_ns,0.7407
oau_intake,power_mw,66.9649
oau_intake,setup_slack_ns,0.002536
oau_intake,synth_cells,68520
oau_intake,timed_endpoints,121218
oau_intake,wire_length_um,561354
oau_slice,bench_bist_cycles,3589
oau_slice,cell_area_um2,2841.04
oau_slice,core_area_um2,11194.4
oau_slice,die_area_um2,11781.2
oau_slice,excepted_endpoints,314
oau_slice,exceptions,14
oau_slice,hold_slack_ns,0.007539
oau_slice,max_delays_ns,0.74
oau_slice,period_ns,0.7407
oau_slice,power_mw,155.447
oau_slice,setup_slack_ns,0.007491
oau_slice,synth_cells,10522
oau_slice,timed_endpoints,35222
oau_slice,wire_length_um,222398
