name,figure,value
prml_part,bench_cycles,6400
prml_part,cell_area_um2,548744
prml_part,core_area_um2,1.23369e+06
prml_part,die_area_um2,1.27642e+06
prml_part,excepted_endpoints,0
prml_part,exceptions,4
prml_part,hold_slack_ns,0.052284
prml_part,period_ns,8.696
prml_part,power_mw,49.2506
prml_part,setup_slack_ns,0.043367
prml_part,synth_cells,33243
prml_part,timed_endpoints,35800
prml_part,wire_length_um,1.45447e+06
