name,figure,value
fex_part,bench_cycles,12600
fex_part,bench_hits_lost,0
fex_part,bench_occupancy_pct,3.57
fex_part,cell_area_um2,336573
fex_part,core_area_um2,944845
fex_part,die_area_um2,951552
fex_part,excepted_endpoints,0
fex_part,exceptions,2
fex_part,hold_slack_ns,0.057232
fex_part,period_ns,8.333
fex_part,power_mw,17.5266
fex_part,setup_slack_ns,0.499188
fex_part,synth_cells,13707
fex_part,timed_endpoints,13424
fex_part,wire_length_um,763519
fex_part_eco,bench_cycles,12600
fex_part_eco,bench_hits_lost,0
fex_part_eco,bench_occupancy_pct,3.57
fex_part_eco,cell_area_um2,355945
fex_part_eco,core_area_um2,982746
fex_part_eco,die_area_um2,989600
fex_part_eco,excepted_endpoints,0
fex_part_eco,exceptions,2
fex_part_eco,hold_slack_ns,0.051072
fex_part_eco,period_ns,8.333
fex_part_eco,power_mw,17.5608
fex_part_eco,setup_slack_ns,0.479885
fex_part_eco,synth_cells,13707
fex_part_eco,timed_endpoints,13424
fex_part_eco,wire_length_um,804159
fex_top,bench_cycles,12600
fex_top,bench_hits_lost,0
fex_top,bench_occupancy_pct,3.57
fex_top,cell_area_um2,362953
fex_top,core_area_um2,6.342e+06
fex_top,die_area_um2,6.60116e+06
fex_top,excepted_endpoints,184
fex_top,exceptions,17
fex_top,hold_slack_ns,0.037186
fex_top,max_delays_ns,8.333
fex_top,period_ns,8.333
fex_top,power_mw,97.1227
fex_top,setup_slack_ns,0.770223
fex_top,synth_cells,15996
fex_top,timed_endpoints,13713
fex_top,wire_length_um,1.27332e+06
fex_top_eco,bench_cycles,12600
fex_top_eco,bench_hits_lost,0
fex_top_eco,bench_occupancy_pct,3.57
fex_top_eco,cell_area_um2,372367
fex_top_eco,core_area_um2,6.58066e+06
fex_top_eco,die_area_um2,6.84276e+06
fex_top_eco,excepted_endpoints,152
fex_top_eco,exceptions,17
fex_top_eco,hold_slack_ns,0.03173
fex_top_eco,max_delays_ns,8.333
fex_top_eco,period_ns,8.333
fex_top_eco,power_mw,94.5314
fex_top_eco,setup_slack_ns,0.711674
fex_top_eco,synth_cells,15920
fex_top_eco,timed_endpoints,13709
fex_top_eco,wire_length_um,1.22746e+06
