name,figure,value
baryte_chip,bench_hits_per_crossing,2
baryte_chip,bench_latency_crossings,6.9
baryte_chip,bench_steady_end_ns,52118.3
baryte_chip,bench_steady_start_ns,8206.1
baryte_chip,cell_area_um2,759343
baryte_chip,core_area_um2,2.89279e+06
baryte_chip,die_area_um2,5.67011e+06
baryte_chip,excepted_endpoints,4790
baryte_chip,exceptions,26
baryte_chip,hold_slack_ns,0.066346
baryte_chip,max_delays_ns,133.267
baryte_chip,multicycles,5
baryte_chip,period_ns,8.3167
baryte_chip,power_mw,53.0918
baryte_chip,setup_slack_ns,0.192421
baryte_chip,synth_cells,31165
baryte_chip,timed_endpoints,52548
baryte_chip,wire_length_um,2.47557e+06
baryte_chip-eco,bench_hits_per_crossing,2
baryte_chip-eco,bench_latency_crossings,6.9
baryte_chip-eco,bench_steady_end_ns,52118.3
baryte_chip-eco,bench_steady_start_ns,8206.1
baryte_chip-eco,cell_area_um2,702730
baryte_chip-eco,core_area_um2,2.89279e+06
baryte_chip-eco,die_area_um2,5.67011e+06
baryte_chip-eco,excepted_endpoints,4790
baryte_chip-eco,exceptions,26
baryte_chip-eco,hold_slack_ns,0.082017
baryte_chip-eco,max_delays_ns,133.267
baryte_chip-eco,multicycles,5
baryte_chip-eco,period_ns,8.3167
baryte_chip-eco,power_mw,75.081
baryte_chip-eco,setup_slack_ns,0.228535
baryte_chip-eco,synth_cells,30502
baryte_chip-eco,timed_endpoints,48985
baryte_chip-eco,wire_length_um,2.25368e+06
baryte_chip-workload,bench_hits_per_crossing,2
baryte_chip-workload,bench_latency_crossings,6.9
baryte_chip-workload,bench_steady_end_ns,52118.3
baryte_chip-workload,bench_steady_start_ns,8206.1
baryte_chip-workload,cell_area_um2,759343
baryte_chip-workload,core_area_um2,2.89279e+06
baryte_chip-workload,core_power_mw,24.387
baryte_chip-workload,die_area_um2,5.67011e+06
baryte_chip-workload,excepted_endpoints,4790
baryte_chip-workload,exceptions,26
baryte_chip-workload,hold_slack_ns,0.066346
baryte_chip-workload,max_delays_ns,133.267
baryte_chip-workload,multicycles,5
baryte_chip-workload,period_ns,8.3167
baryte_chip-workload,power_mw,67.1775
baryte_chip-workload,setup_slack_ns,0.192421
baryte_chip-workload,synth_cells,31165
baryte_chip-workload,timed_endpoints,52548
baryte_chip-workload,wire_length_um,2.47557e+06
