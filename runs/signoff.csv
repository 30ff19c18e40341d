name,figure,value
tsi24,bench_core_cycles_per_word,2
tsi24,bench_virus_end_ns,1.62551e+06
tsi24,bench_virus_start_ns,1.12552e+06
tsi24,cell_area_um2,1.05721e+06
tsi24,core_area_um2,3.92373e+06
tsi24,die_area_um2,7.9951e+06
tsi24,excepted_endpoints,3530
tsi24,exceptions,49
tsi24,hold_slack_ns,0.058252
tsi24,max_delays_ns,48.935
tsi24,multicycles,3
tsi24,period_ns,9.645
tsi24,power_mw,73.0683
tsi24,setup_slack_ns,0.233843
tsi24,synth_cells,55713
tsi24,timed_endpoints,74656
tsi24,wire_length_um,4.99759e+06
tsi24-eco1,bench_core_cycles_per_word,2
tsi24-eco1,bench_virus_end_ns,1.62551e+06
tsi24-eco1,bench_virus_start_ns,1.12552e+06
tsi24-eco1,cell_area_um2,1.04311e+06
tsi24-eco1,core_area_um2,3.92373e+06
tsi24-eco1,die_area_um2,7.9951e+06
tsi24-eco1,excepted_endpoints,3522
tsi24-eco1,exceptions,49
tsi24-eco1,hold_slack_ns,0.022067
tsi24-eco1,max_delays_ns,48.935
tsi24-eco1,multicycles,3
tsi24-eco1,period_ns,9.645
tsi24-eco1,power_mw,72.8441
tsi24-eco1,setup_slack_ns,0.191703
tsi24-eco1,synth_cells,54544
tsi24-eco1,timed_endpoints,74284
tsi24-eco1,wire_length_um,4.90565e+06
