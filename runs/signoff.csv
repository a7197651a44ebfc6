name,figure,value
eqa_column,bench_coef_latency,8
eqa_column,bench_cycles,17423
eqa_column,bench_hist_updates_per_cycle,4
eqa_column,bench_lags,24
eqa_column,bench_products_per_cycle,192
eqa_column,bench_sweep_passes,6
eqa_column,cell_area_um2,85.0014
eqa_column,core_area_um2,84250.8
eqa_column,die_area_um2,84326.1
eqa_column,excepted_endpoints,126
eqa_column,exceptions,7
eqa_column,hold_slack_ns,0.016036
eqa_column,max_delays_ns,0.6
eqa_column,period_ns,0.941
eqa_column,power_mw,123.623
eqa_column,setup_slack_ns,0.067687
eqa_column,synth_cells,1111
eqa_column,timed_endpoints,2354
eqa_column,wire_length_um,5973.79
kochab_eqa,bench_coef_latency,8
kochab_eqa,bench_cycles,17423
kochab_eqa,bench_hist_updates_per_cycle,4
kochab_eqa,bench_lags,24
kochab_eqa,bench_products_per_cycle,192
kochab_eqa,bench_sweep_passes,6
kochab_eqa,cell_area_um2,10691.1
kochab_eqa,core_area_um2,25446.5
kochab_eqa,die_area_um2,26333.6
kochab_eqa,excepted_endpoints,8
kochab_eqa,exceptions,6
kochab_eqa,hold_slack_ns,0.01316
kochab_eqa,lags_before_last_pass,120
kochab_eqa,max_delays_ns,0.4
kochab_eqa,period_ns,0.941
kochab_eqa,power_mw,41.1584
kochab_eqa,products_per_lag_cycle,8
kochab_eqa,setup_slack_ns,0.009443
kochab_eqa,sweep_lags_covered,144
kochab_eqa,synth_cells,71022
kochab_eqa,timed_endpoints,37904
kochab_eqa,wire_length_um,477810
