name,figure,value
rre,bench_cycles,3368
rre,bench_throughput_pct,100
rre,cell_area_um2,10946.6
rre,core_area_um2,23512.1
rre,die_area_um2,24892.2
rre,excepted_endpoints,16236
rre,exceptions,17
rre,hold_slack_ns,0.012629
rre,max_delays_ns,1.176
rre,period_ns,1.176
rre,power_mw,73.3109
rre,setup_slack_ns,0.127154
rre,synth_cells,55721
rre,timed_endpoints,51597
rre,wire_length_um,554428
rre_8000,bench_cycles,3368
rre_8000,bench_throughput_pct,100
rre_8000,cell_area_um2,10946.6
rre_8000,core_area_um2,23512.1
rre_8000,die_area_um2,24892.2
rre_8000,excepted_endpoints,16236
rre_8000,exceptions,17
rre_8000,hold_slack_ns,0.012629
rre_8000,max_delays_ns,1
rre_8000,period_ns,1
rre_8000,power_mw,85.8178
rre_8000,setup_slack_ns,0.045945
rre_8000,synth_cells,55721
rre_8000,timed_endpoints,51597
rre_8000,wire_length_um,554428
