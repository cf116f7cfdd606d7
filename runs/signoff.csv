name,figure,value
lpm_dispatcher,bench_hot_lookups_per_kcycle,1000
lpm_dispatcher,bench_latency_cycles,34
lpm_dispatcher,bench_lookups_per_kcycle,2000
lpm_dispatcher,bench_stages,8
lpm_dispatcher,cell_area_um2,3343.57
lpm_dispatcher,core_area_um2,8088.66
lpm_dispatcher,die_area_um2,8091.9
lpm_dispatcher,excepted_endpoints,958
lpm_dispatcher,exceptions,6
lpm_dispatcher,hold_slack_ns,0.000241
lpm_dispatcher,max_delays_ns,0.943
lpm_dispatcher,period_ns,0.943
lpm_dispatcher,power_mw,20.0645
lpm_dispatcher,setup_slack_ns,0.003064
lpm_dispatcher,synth_cells,15206
lpm_dispatcher,timed_endpoints,21992
lpm_dispatcher,wire_length_um,140279
lpm_engine,bench_hot_lookups_per_kcycle,1000
lpm_engine,bench_latency_cycles,34
lpm_engine,bench_lookups_per_kcycle,2000
lpm_engine,bench_stages,8
lpm_engine,cell_area_um2,5659.61
lpm_engine,core_area_um2,92586.5
lpm_engine,die_area_um2,92649.1
lpm_engine,excepted_endpoints,104
lpm_engine,exceptions,11
lpm_engine,hold_slack_ns,0.010175
lpm_engine,latency_base_cycles,10
lpm_engine,max_delays_ns,0.943
lpm_engine,period_ns,0.943
lpm_engine,power_mw,236.28
lpm_engine,setup_slack_ns,0.084949
lpm_engine,synth_cells,17750
lpm_engine,timed_endpoints,21162
lpm_engine,wire_length_um,518588
lpm_engine_eco,bench_hot_lookups_per_kcycle,1000
lpm_engine_eco,bench_latency_cycles,34
lpm_engine_eco,bench_lookups_per_kcycle,2000
lpm_engine_eco,bench_stages,8
lpm_engine_eco,cell_area_um2,5660.17
lpm_engine_eco,core_area_um2,92586.5
lpm_engine_eco,die_area_um2,92649.1
lpm_engine_eco,excepted_endpoints,102
lpm_engine_eco,exceptions,11
lpm_engine_eco,hold_slack_ns,0.010175
lpm_engine_eco,latency_base_cycles,10
lpm_engine_eco,max_delays_ns,0.943
lpm_engine_eco,period_ns,0.943
lpm_engine_eco,power_mw,236.281
lpm_engine_eco,setup_slack_ns,0.084951
lpm_engine_eco,synth_cells,17748
lpm_engine_eco,timed_endpoints,21166
lpm_engine_eco,wire_length_um,518712
lpm_pipeline,bench_cycles,13569
lpm_pipeline,cell_area_um2,2404.77
lpm_pipeline,core_area_um2,15099.5
lpm_pipeline,die_area_um2,15104.9
lpm_pipeline,excepted_endpoints,164
lpm_pipeline,exceptions,6
lpm_pipeline,hold_slack_ns,0.000619
lpm_pipeline,max_delays_ns,0.943
lpm_pipeline,period_ns,0.943
lpm_pipeline,power_mw,50.3621
lpm_pipeline,setup_slack_ns,0.001563
lpm_pipeline,synth_cells,11654
lpm_pipeline,timed_endpoints,16348
lpm_pipeline,wire_length_um,103745
