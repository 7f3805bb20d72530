name,figure,value
sdm_tile,bench_cycles,9058
sdm_tile,bench_symbols_per_cycle,1
sdm_tile,bench_workload_end_ns,56213
sdm_tile,bench_workload_start_ns,39193
sdm_tile,cell_area_um2,286866
sdm_tile,core_area_um2,407465
sdm_tile,die_area_um2,429540
sdm_tile,excepted_endpoints,46
sdm_tile,exceptions,5
sdm_tile,hold_slack_ns,0.058436
sdm_tile,max_delays_ns,4.25
sdm_tile,period_ns,8.51
sdm_tile,power_mw,23.1567
sdm_tile,setup_slack_ns,0.207816
sdm_tile,synth_cells,18265
sdm_tile,timed_endpoints,9675
sdm_tile,wire_length_um,890276
sdm_top,bench_cycles,9058
sdm_top,bench_symbols_per_cycle,1
sdm_top,bench_workload_end_ns,56213
sdm_top,bench_workload_start_ns,39193
sdm_top,cell_area_um2,782827
sdm_top,core_area_um2,5.42047e+06
sdm_top,die_area_um2,5.59928e+06
sdm_top,excepted_endpoints,13378
sdm_top,exceptions,19
sdm_top,hold_slack_ns,0.027019
sdm_top,max_delays_ns,28.51
sdm_top,period_ns,8.51
sdm_top,power_mw,251.758
sdm_top,setup_slack_ns,0.079588
sdm_top,synth_cells,40904
sdm_top,timed_endpoints,30556
sdm_top,wire_length_um,5.66682e+06
