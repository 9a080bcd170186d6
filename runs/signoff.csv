name,figure,value
cranesbill_mis,bench_latency_cycles,1035
cranesbill_mis,bench_search_cycles,32806
cranesbill_mis,cell_area_um2,995287
cranesbill_mis,core_area_um2,2.51995e+06
cranesbill_mis,die_area_um2,2.5992e+06
cranesbill_mis,excepted_endpoints,3968
cranesbill_mis,exceptions,20
cranesbill_mis,hold_slack_ns,0.025722
cranesbill_mis,max_delays_ns,47.142
cranesbill_mis,period_ns,7.142
cranesbill_mis,power_mw,112.289
cranesbill_mis,setup_slack_ns,0.161136
cranesbill_mis,synth_cells,44970
cranesbill_mis,timed_endpoints,30324
cranesbill_mis,wire_length_um,2.67384e+06
