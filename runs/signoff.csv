name,figure,value
sdm_tile,bench_cycles,7883
sdm_tile,bench_symbols_per_cycle,1
sdm_tile,bench_workload_end_ns,56213
sdm_tile,bench_workload_start_ns,39193
sdm_tile,cell_area_um2,287586
sdm_tile,core_area_um2,407465
sdm_tile,die_area_um2,429540
sdm_tile,excepted_endpoints,46
sdm_tile,exceptions,5
sdm_tile,hold_slack_ns,0.073359
sdm_tile,max_delays_ns,4.25
sdm_tile,period_ns,8.51
sdm_tile,power_mw,10.6606
sdm_tile,setup_slack_ns,0.624484
sdm_tile,synth_cells,18265
sdm_tile,timed_endpoints,9895
sdm_tile,wire_length_um,893843
sdm_top,bench_cycles,7883
sdm_top,bench_symbols_per_cycle,1
sdm_top,bench_workload_end_ns,56213
sdm_top,bench_workload_start_ns,39193
sdm_top,cell_area_um2,831559
sdm_top,core_area_um2,5.42047e+06
sdm_top,die_area_um2,5.59928e+06
sdm_top,excepted_endpoints,13726
sdm_top,exceptions,19
sdm_top,hold_slack_ns,0.087668
sdm_top,max_delays_ns,28.51
sdm_top,period_ns,8.51
sdm_top,power_mw,96.6551
sdm_top,setup_slack_ns,0.109151
sdm_top,synth_cells,41412
sdm_top,timed_endpoints,30998
sdm_top,wire_length_um,6.53056e+06
sdm_top_eco,bench_cycles,9058
sdm_top_eco,bench_symbols_per_cycle,1
sdm_top_eco,bench_workload_end_ns,56213
sdm_top_eco,bench_workload_start_ns,39193
sdm_top_eco,cell_area_um2,831559
sdm_top_eco,core_area_um2,5.42047e+06
sdm_top_eco,die_area_um2,5.59928e+06
sdm_top_eco,excepted_endpoints,13726
sdm_top_eco,exceptions,19
sdm_top_eco,hold_slack_ns,0.087668
sdm_top_eco,max_delays_ns,28.51
sdm_top_eco,period_ns,8.51
sdm_top_eco,power_mw,105.632
sdm_top_eco,setup_slack_ns,0.108486
sdm_top_eco,synth_cells,41082
sdm_top_eco,timed_endpoints,30998
sdm_top_eco,wire_length_um,6.5321e+06
