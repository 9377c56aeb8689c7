name,figure,value
rre,bench_cycles,3368
rre,bench_throughput_pct,100
rre,cell_area_um2,10689.9
rre,core_area_um2,23512.1
rre,die_area_um2,24892.2
rre,excepted_endpoints,16230
rre,exceptions,17
rre,hold_slack_ns,0.012266
rre,max_delays_ns,1.176
rre,period_ns,1.176
rre,power_mw,76.9663
rre,setup_slack_ns,0.107901
rre,synth_cells,57862
rre,timed_endpoints,51451
rre,wire_length_um,551044
rre_eco,bench_cycles,3368
rre_eco,bench_throughput_pct,100
rre_eco,cell_area_um2,10691
rre_eco,core_area_um2,23512.1
rre_eco,die_area_um2,24892.2
rre_eco,excepted_endpoints,16230
rre_eco,exceptions,17
rre_eco,hold_slack_ns,0.012266
rre_eco,max_delays_ns,1.176
rre_eco,period_ns,1.176
rre_eco,power_mw,76.9672
rre_eco,setup_slack_ns,0.107901
rre_eco,synth_cells,56106
rre_eco,timed_endpoints,51455
rre_eco,wire_length_um,551106
