name,figure,value
cranesbill_mis,bench_latency_cycles,1035
cranesbill_mis,bench_search_cycles,32806
cranesbill_mis,cell_area_um2,974030
cranesbill_mis,core_area_um2,2.51995e+06
cranesbill_mis,die_area_um2,2.5992e+06
cranesbill_mis,excepted_endpoints,4138
cranesbill_mis,exceptions,20
cranesbill_mis,hold_slack_ns,0.049555
cranesbill_mis,max_delays_ns,46.666
cranesbill_mis,period_ns,6.666
cranesbill_mis,power_mw,103.168
cranesbill_mis,setup_slack_ns,0.368041
cranesbill_mis,synth_cells,45142
cranesbill_mis,timed_endpoints,31164
cranesbill_mis,wire_length_um,2.62206e+06
cranesbill_mis_column,bench_latency_cycles,1035
cranesbill_mis_column,cell_area_um2,7562.42
cranesbill_mis_column,core_area_um2,1.05753e+07
cranesbill_mis_column,die_area_um2,1.0606e+07
cranesbill_mis_column,excepted_endpoints,32
cranesbill_mis_column,exceptions,12
cranesbill_mis_column,hold_slack_ns,0.139757
cranesbill_mis_column,max_delays_ns,46.666
cranesbill_mis_column,period_ns,6.666
cranesbill_mis_column,power_mw,412.999
cranesbill_mis_column,setup_slack_ns,1.04194
cranesbill_mis_column,synth_cells,0
cranesbill_mis_column,timed_endpoints,904
cranesbill_mis_column,wire_length_um,24053.5
cranesbill_mis_eco,bench_latency_cycles,1035
cranesbill_mis_eco,bench_search_cycles,32806
cranesbill_mis_eco,cell_area_um2,974030
cranesbill_mis_eco,core_area_um2,2.51995e+06
cranesbill_mis_eco,die_area_um2,2.5992e+06
cranesbill_mis_eco,excepted_endpoints,4138
cranesbill_mis_eco,exceptions,20
cranesbill_mis_eco,hold_slack_ns,0.049617
cranesbill_mis_eco,max_delays_ns,46.666
cranesbill_mis_eco,period_ns,6.666
cranesbill_mis_eco,power_mw,103.174
cranesbill_mis_eco,setup_slack_ns,0.368041
cranesbill_mis_eco,synth_cells,45217
cranesbill_mis_eco,timed_endpoints,31164
cranesbill_mis_eco,wire_length_um,2.6362e+06
