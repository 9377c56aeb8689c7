name,figure,value
rre,bench_cycles,3368
rre,bench_throughput_pct,100
rre,cell_area_um2,10951.5
rre,core_area_um2,23512.1
rre,die_area_um2,24892.2
rre,excepted_endpoints,16230
rre,exceptions,17
rre,hold_slack_ns,0.011681
rre,max_delays_ns,1.176
rre,period_ns,1.176
rre,power_mw,77.0674
rre,setup_slack_ns,0.142291
rre,synth_cells,55968
rre,timed_endpoints,51455
rre,wire_length_um,544061
rre_8000,bench_cycles,3368
rre_8000,bench_throughput_pct,100
rre_8000,cell_area_um2,10951.5
rre_8000,core_area_um2,23512.1
rre_8000,die_area_um2,24892.2
rre_8000,excepted_endpoints,16230
rre_8000,exceptions,17
rre_8000,hold_slack_ns,0.011681
rre_8000,max_delays_ns,1
rre_8000,period_ns,1
rre_8000,power_mw,90.3899
rre_8000,setup_slack_ns,0.047482
rre_8000,synth_cells,55968
rre_8000,timed_endpoints,51455
rre_8000,wire_length_um,544061
rre_metal,bench_cycles,3368
rre_metal,bench_throughput_pct,100
rre_metal,cell_area_um2,10951.5
rre_metal,core_area_um2,23512.1
rre_metal,die_area_um2,24892.2
rre_metal,excepted_endpoints,16230
rre_metal,exceptions,17
rre_metal,hold_slack_ns,0.011681
rre_metal,max_delays_ns,1.176
rre_metal,period_ns,1.176
rre_metal,power_mw,77.0678
rre_metal,setup_slack_ns,0.144173
rre_metal,synth_cells,56077
rre_metal,timed_endpoints,51455
rre_metal,wire_length_um,544102
rre_metal_8000,bench_cycles,3368
rre_metal_8000,bench_throughput_pct,100
rre_metal_8000,cell_area_um2,10951.5
rre_metal_8000,core_area_um2,23512.1
rre_metal_8000,die_area_um2,24892.2
rre_metal_8000,excepted_endpoints,16230
rre_metal_8000,exceptions,17
rre_metal_8000,hold_slack_ns,0.011681
rre_metal_8000,max_delays_ns,1
rre_metal_8000,period_ns,1
rre_metal_8000,power_mw,90.3903
rre_metal_8000,setup_slack_ns,0.047482
rre_metal_8000,synth_cells,56077
rre_metal_8000,timed_endpoints,51455
rre_metal_8000,wire_length_um,544102
