name,figure,value
kyanite_me,bench_cycles_per_block,525
kyanite_me,cell_area_um2,8233.09
kyanite_me,core_area_um2,22954.8
kyanite_me,die_area_um2,23632.7
kyanite_me,excepted_endpoints,312
kyanite_me,exceptions,26
kyanite_me,hold_slack_ns,0.008025
kyanite_me,max_delays_ns,9.9
kyanite_me,period_ns,0.8
kyanite_me,power_mw,72.9409
kyanite_me,setup_slack_ns,0.013023
kyanite_me,synth_cells,48905
kyanite_me,timed_endpoints,38962
kyanite_me,wire_length_um,347158
kyanite_me_1333,bench_cycles_per_block,525
kyanite_me_1333,cell_area_um2,8238.74
kyanite_me_1333,cell_power_mw,23.3047
kyanite_me_1333,core_area_um2,22954.8
kyanite_me_1333,die_area_um2,23632.7
kyanite_me_1333,excepted_endpoints,312
kyanite_me_1333,exceptions,26
kyanite_me_1333,hold_slack_ns,0.009626
kyanite_me_1333,max_delays_ns,10.6
kyanite_me_1333,period_ns,0.75
kyanite_me_1333,power_mw,75.2175
kyanite_me_1333,setup_slack_ns,0.016695
kyanite_me_1333,synth_cells,49011
kyanite_me_1333,timed_endpoints,38954
kyanite_me_1333,wire_length_um,346630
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
