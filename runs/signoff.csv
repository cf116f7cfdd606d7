name,figure,value
lpm_dispatcher,bench_hot_lookups_per_kcycle,1000
lpm_dispatcher,bench_latency_cycles,34
lpm_dispatcher,bench_lookups_per_kcycle,2000
lpm_dispatcher,bench_stages,8
lpm_dispatcher,cell_area_um2,3382.76
lpm_dispatcher,core_area_um2,8088.66
lpm_dispatcher,die_area_um2,8091.9
lpm_dispatcher,excepted_endpoints,982
lpm_dispatcher,exceptions,6
lpm_dispatcher,hold_slack_ns,0.001542
lpm_dispatcher,max_delays_ns,0.943
lpm_dispatcher,period_ns,0.943
lpm_dispatcher,power_mw,20.2668
lpm_dispatcher,setup_slack_ns,0.003014
lpm_dispatcher,synth_cells,15434
lpm_dispatcher,timed_endpoints,21988
lpm_dispatcher,wire_length_um,140373
lpm_engine,bench_hot_lookups_per_kcycle,1000
lpm_engine,bench_latency_cycles,34
lpm_engine,bench_lookups_per_kcycle,2000
lpm_engine,bench_stages,8
lpm_engine,cell_area_um2,5523.25
lpm_engine,core_area_um2,93735.5
lpm_engine,die_area_um2,93800
lpm_engine,excepted_endpoints,116
lpm_engine,exceptions,11
lpm_engine,hold_slack_ns,0.007071
lpm_engine,latency_base_cycles,10
lpm_engine,max_delays_ns,0.943
lpm_engine,period_ns,0.943
lpm_engine,power_mw,225.119
lpm_engine,setup_slack_ns,0.102359
lpm_engine,synth_cells,17712
lpm_engine,timed_endpoints,21158
lpm_engine,wire_length_um,475923
lpm_pipeline,bench_hot_lookups_per_kcycle,1000
lpm_pipeline,bench_latency_cycles,34
lpm_pipeline,bench_lookups_per_kcycle,2000
lpm_pipeline,bench_stages,8
lpm_pipeline,cell_area_um2,2426.24
lpm_pipeline,core_area_um2,15099.5
lpm_pipeline,die_area_um2,15104.9
lpm_pipeline,excepted_endpoints,168
lpm_pipeline,exceptions,6
lpm_pipeline,hold_slack_ns,0.000529
lpm_pipeline,max_delays_ns,0.943
lpm_pipeline,period_ns,0.943
lpm_pipeline,power_mw,47.5837
lpm_pipeline,setup_slack_ns,0.00318
lpm_pipeline,synth_cells,11688
lpm_pipeline,timed_endpoints,16344
lpm_pipeline,wire_length_um,105638
