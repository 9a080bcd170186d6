name,figure,value
cranesbill_mis,bench_latency_cycles,1035
cranesbill_mis,bench_search_cycles,32806
cranesbill_mis,cell_area_um2,964466
cranesbill_mis,core_area_um2,2.51995e+06
cranesbill_mis,die_area_um2,2.5992e+06
cranesbill_mis,excepted_endpoints,4128
cranesbill_mis,exceptions,20
cranesbill_mis,hold_slack_ns,0.054431
cranesbill_mis,max_delays_ns,47.142
cranesbill_mis,period_ns,7.142
cranesbill_mis,power_mw,96.3829
cranesbill_mis,setup_slack_ns,0.165685
cranesbill_mis,synth_cells,44970
cranesbill_mis,timed_endpoints,30644
cranesbill_mis,wire_length_um,2.68552e+06
cranesbill_mis_column,bench_latency_cycles,1035
cranesbill_mis_column,cell_area_um2,6925.56
cranesbill_mis_column,core_area_um2,1.05753e+07
cranesbill_mis_column,die_area_um2,1.0606e+07
cranesbill_mis_column,excepted_endpoints,32
cranesbill_mis_column,exceptions,12
cranesbill_mis_column,hold_slack_ns,0.143613
cranesbill_mis_column,max_delays_ns,47.142
cranesbill_mis_column,period_ns,7.142
cranesbill_mis_column,power_mw,385.865
cranesbill_mis_column,setup_slack_ns,1.37559
cranesbill_mis_column,synth_cells,0
cranesbill_mis_column,timed_endpoints,904
cranesbill_mis_column,wire_length_um,24008
cranesbill_mis_eco,bench_latency_cycles,1035
cranesbill_mis_eco,bench_search_cycles,32806
cranesbill_mis_eco,cell_area_um2,964466
cranesbill_mis_eco,core_area_um2,2.51995e+06
cranesbill_mis_eco,die_area_um2,2.5992e+06
cranesbill_mis_eco,excepted_endpoints,4128
cranesbill_mis_eco,exceptions,20
cranesbill_mis_eco,hold_slack_ns,0.05443
cranesbill_mis_eco,max_delays_ns,47.142
cranesbill_mis_eco,period_ns,7.142
cranesbill_mis_eco,power_mw,96.3977
cranesbill_mis_eco,setup_slack_ns,0.165686
cranesbill_mis_eco,synth_cells,45294
cranesbill_mis_eco,timed_endpoints,30644
cranesbill_mis_eco,wire_length_um,2.71271e+06
