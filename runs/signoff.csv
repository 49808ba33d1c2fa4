name,figure,value
kyanite_me,bench_cycles_per_block,525
kyanite_me,cell_area_um2,9357.52
kyanite_me,core_area_um2,23064.9
kyanite_me,die_area_um2,23744.4
kyanite_me,excepted_endpoints,312
kyanite_me,exceptions,26
kyanite_me,hold_slack_ns,0.005715
kyanite_me,max_delays_ns,9.9
kyanite_me,period_ns,0.8
kyanite_me,power_mw,90.5824
kyanite_me,setup_slack_ns,0.004323
kyanite_me,synth_cells,51070
kyanite_me,timed_endpoints,45022
kyanite_me,wire_length_um,393665
