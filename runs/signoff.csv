name,figure,value
sdm_tile,bench_cycles,7883
sdm_tile,bench_symbols_per_cycle,1
sdm_tile,bench_workload_end_ns,56213
sdm_tile,bench_workload_start_ns,39193
sdm_tile,cell_area_um2,287871
sdm_tile,core_area_um2,407465
sdm_tile,die_area_um2,429540
sdm_tile,excepted_endpoints,46
sdm_tile,exceptions,5
sdm_tile,hold_slack_ns,0.055714
sdm_tile,max_delays_ns,4.25
sdm_tile,period_ns,8.51
sdm_tile,power_mw,10.7056
sdm_tile,setup_slack_ns,0.989036
sdm_tile,synth_cells,18265
sdm_tile,timed_endpoints,9895
sdm_tile,wire_length_um,872006
