name,figure,value
sdm_tile,bench_cycles,9200
sdm_tile,bench_symbols_per_cycle,1
sdm_tile,bench_workload_end_ns,54676
sdm_tile,bench_workload_start_ns,38676
sdm_tile,cell_area_um2,291730
sdm_tile,core_area_um2,407465
sdm_tile,die_area_um2,429540
sdm_tile,excepted_endpoints,46
sdm_tile,exceptions,5
sdm_tile,hold_slack_ns,0.079603
sdm_tile,max_delays_ns,4.25
sdm_tile,period_ns,8
sdm_tile,power_mw,24.0917
sdm_tile,setup_slack_ns,0.239561
sdm_tile,synth_cells,18454
sdm_tile,timed_endpoints,9684
sdm_tile,wire_length_um,909894
sdm_top,bench_cycles,9200
sdm_top,bench_symbols_per_cycle,1
sdm_top,bench_workload_end_ns,54676
sdm_top,bench_workload_start_ns,38676
sdm_top,cell_area_um2,808771
sdm_top,core_area_um2,5.42047e+06
sdm_top,die_area_um2,5.59928e+06
sdm_top,excepted_endpoints,13408
sdm_top,exceptions,19
sdm_top,hold_slack_ns,0.057438
sdm_top,max_delays_ns,28
sdm_top,period_ns,8
sdm_top,power_mw,266.801
sdm_top,setup_slack_ns,0.247461
sdm_top,synth_cells,41325
sdm_top,timed_endpoints,30591
sdm_top,wire_length_um,5.8604e+06
