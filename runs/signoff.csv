name,figure,value
tsi24,bench_core_cycles_per_word,2
tsi24,bench_virus_end_ns,1.50051e+06
tsi24,bench_virus_start_ns,1.00052e+06
tsi24,cell_area_um2,1.03606e+06
tsi24,core_area_um2,3.92373e+06
tsi24,die_area_um2,7.9951e+06
tsi24,excepted_endpoints,3522
tsi24,exceptions,49
tsi24,hold_slack_ns,0.048508
tsi24,max_delays_ns,48.935
tsi24,multicycles,3
tsi24,period_ns,9.645
tsi24,power_mw,72.7785
tsi24,setup_slack_ns,0.248527
tsi24,synth_cells,54547
tsi24,timed_endpoints,73708
tsi24,wire_length_um,4.86553e+06
