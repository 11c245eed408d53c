name,figure,value
castres_spy,bench_crossing_cycles,27.96
castres_spy,cell_area_um2,6528.31
castres_spy,core_area_um2,180876
castres_spy,die_area_um2,182957
castres_spy,excepted_endpoints,144
castres_spy,exceptions,19
castres_spy,hold_slack_ns,0.002446
castres_spy,max_delays_ns,15.791
castres_spy,period_ns,0.891
castres_spy,power_mw,139.347
castres_spy,setup_slack_ns,0.005037
castres_spy,synth_cells,32466
castres_spy,timed_endpoints,41344
castres_spy,wire_length_um,1.13904e+06
spy_lane,bench_crossing_cycles,27.96
spy_lane,cell_area_um2,5304.25
spy_lane,core_area_um2,8234.36
spy_lane,die_area_um2,9085.37
spy_lane,excepted_endpoints,899
spy_lane,exceptions,15
spy_lane,hold_slack_ns,0.009614
spy_lane,max_delays_ns,0.891
spy_lane,period_ns,0.891
spy_lane,power_mw,8.7757
spy_lane,setup_slack_ns,0.0106
spy_lane,synth_cells,25318
spy_lane,timed_endpoints,33230
spy_lane,wire_length_um,267834
