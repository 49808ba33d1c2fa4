name,figure,value
kyanite_me,bench_cycles_per_block,525
kyanite_me,cell_area_um2,9000.53
kyanite_me,core_area_um2,22954.8
kyanite_me,die_area_um2,23632.7
kyanite_me,excepted_endpoints,312
kyanite_me,exceptions,26
kyanite_me,hold_slack_ns,0.01001
kyanite_me,max_delays_ns,9.9
kyanite_me,period_ns,0.8
kyanite_me,power_mw,74.0255
kyanite_me,setup_slack_ns,0.013089
kyanite_me,synth_cells,54672
kyanite_me,timed_endpoints,40634
kyanite_me,wire_length_um,386297
kyanite_me_1333,bench_cycles_per_block,525
kyanite_me_1333,cell_area_um2,9045.94
kyanite_me_1333,cell_power_mw,26.55
kyanite_me_1333,core_area_um2,22954.8
kyanite_me_1333,die_area_um2,23632.7
kyanite_me_1333,excepted_endpoints,312
kyanite_me_1333,exceptions,26
kyanite_me_1333,hold_slack_ns,0.006452
kyanite_me_1333,max_delays_ns,10.6
kyanite_me_1333,period_ns,0.75
kyanite_me_1333,power_mw,78.4558
kyanite_me_1333,setup_slack_ns,-0.012957
kyanite_me_1333,synth_cells,54616
kyanite_me_1333,timed_endpoints,40326
kyanite_me_1333,wire_length_um,391274
kyanite_me_drop_error,bench_cycles_per_block,525
kyanite_me_drop_error,cell_area_um2,8233.09
kyanite_me_drop_error,core_area_um2,22954.8
kyanite_me_drop_error,die_area_um2,23632.7
kyanite_me_drop_error,excepted_endpoints,312
kyanite_me_drop_error,exceptions,26
kyanite_me_drop_error,hold_slack_ns,0.008025
kyanite_me_drop_error,max_delays_ns,9.9
kyanite_me_drop_error,period_ns,0.8
kyanite_me_drop_error,power_mw,72.9466
kyanite_me_drop_error,setup_slack_ns,0.013059
kyanite_me_drop_error,synth_cells,48933
kyanite_me_drop_error,timed_endpoints,38970
kyanite_me_drop_error,wire_length_um,347708
