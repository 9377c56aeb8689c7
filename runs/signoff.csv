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
