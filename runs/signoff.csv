name,figure,value
lpm_dispatcher,bench_hot_lookups_per_kcycle,1000
lpm_dispatcher,bench_latency_cycles,34
lpm_dispatcher,bench_lookups_per_kcycle,2000
lpm_dispatcher,bench_stages,8
lpm_dispatcher,cell_area_um2,3421.56
lpm_dispatcher,core_area_um2,8088.66
lpm_dispatcher,die_area_um2,8091.9
lpm_dispatcher,excepted_endpoints,960
lpm_dispatcher,exceptions,6
lpm_dispatcher,hold_slack_ns,0.00139
lpm_dispatcher,max_delays_ns,0.943
lpm_dispatcher,period_ns,0.943
lpm_dispatcher,power_mw,16.5864
lpm_dispatcher,setup_slack_ns,0.00117
lpm_dispatcher,synth_cells,15480
lpm_dispatcher,timed_endpoints,22006
lpm_dispatcher,wire_length_um,143062
lpm_engine,bench_hot_lookups_per_kcycle,1000
lpm_engine,bench_latency_cycles,34
lpm_engine,bench_lookups_per_kcycle,2000
lpm_engine,bench_stages,8
lpm_engine,cell_area_um2,5827.36
lpm_engine,core_area_um2,92586.5
lpm_engine,die_area_um2,92649.1
lpm_engine,excepted_endpoints,102
lpm_engine,exceptions,11
lpm_engine,hold_slack_ns,0.008322
lpm_engine,latency_base_cycles,10
lpm_engine,max_delays_ns,0.943
lpm_engine,period_ns,0.943
lpm_engine,power_mw,152.578
lpm_engine,setup_slack_ns,0.100044
lpm_engine,synth_cells,18052
lpm_engine,timed_endpoints,21220
lpm_engine,wire_length_um,499350
lpm_pipeline,bench_cycles,13569
lpm_pipeline,cell_area_um2,2476.18
lpm_pipeline,core_area_um2,15099.5
lpm_pipeline,die_area_um2,15104.9
lpm_pipeline,excepted_endpoints,164
lpm_pipeline,exceptions,6
lpm_pipeline,hold_slack_ns,0.001023
lpm_pipeline,max_delays_ns,0.943
lpm_pipeline,period_ns,0.943
lpm_pipeline,power_mw,30.731
lpm_pipeline,setup_slack_ns,0.001802
lpm_pipeline,synth_cells,11697
lpm_pipeline,timed_endpoints,16364
lpm_pipeline,wire_length_um,104688
