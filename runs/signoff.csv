name,figure,value
prml_part,bench_cycles,6400
prml_part,cell_area_um2,559467
prml_part,core_area_um2,1.29899e+06
prml_part,die_area_um2,1.34323e+06
prml_part,excepted_endpoints,0
prml_part,exceptions,4
prml_part,hold_slack_ns,0.064898
prml_part,period_ns,8.696
prml_part,power_mw,48.7699
prml_part,setup_slack_ns,0.725556
prml_part,synth_cells,33243
prml_part,timed_endpoints,35800
prml_part,wire_length_um,1.35571e+06
prml_top,bench_bits_per_cycle,12
prml_top,bench_power_from_ns,176174
prml_top,bench_power_to_ns,211792
prml_top,bench_tracks,12
prml_top,bits_per_track,1
prml_top,cell_area_um2,540913
prml_top,core_area_um2,7.11833e+06
prml_top,die_area_um2,7.22973e+06
prml_top,excepted_endpoints,9804
prml_top,exceptions,21
prml_top,hold_slack_ns,0.050516
prml_top,max_delays_ns,5
prml_top,multicycles,4
prml_top,period_ns,8.696
prml_top,power_mw,230.654
prml_top,setup_slack_ns,0.238156
prml_top,synth_cells,17347
prml_top,timed_endpoints,41838
prml_top,wire_length_um,2.4597e+06
