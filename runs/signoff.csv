name,figure,value
tsi24,bench_core_cycles_per_word,2
tsi24,bench_virus_end_ns,1.50051e+06
tsi24,bench_virus_start_ns,1.00052e+06
tsi24,cell_area_um2,1.11922e+06
tsi24,core_area_um2,3.98338e+06
tsi24,die_area_um2,8.08015e+06
tsi24,excepted_endpoints,3520
tsi24,exceptions,49
tsi24,hold_slack_ns,0.045652
tsi24,max_delays_ns,48.935
tsi24,multicycles,3
tsi24,period_ns,9.645
tsi24,power_mw,126.11
tsi24,setup_slack_ns,0.466839
tsi24,synth_cells,99993
tsi24,timed_endpoints,72899
tsi24,wire_length_um,5.05565e+06
