name,figure,value
coded_analyzer,bench_analysis_overhead_cycles,259
coded_analyzer,bench_sync_latency_cycles,11
coded_analyzer,cell_area_um2,1.66259e+06
coded_analyzer,core_area_um2,7.83157e+06
coded_analyzer,die_area_um2,7.95664e+06
coded_analyzer,excepted_endpoints,77278
coded_analyzer,exceptions,11
coded_analyzer,hold_slack_ns,0.014537
coded_analyzer,max_delays_ns,58.51
coded_analyzer,period_ns,8.51
coded_analyzer,power_mw,114.184
coded_analyzer,setup_slack_ns,0.172956
coded_analyzer,synth_cells,135748
coded_analyzer,timed_endpoints,90852
coded_analyzer,wire_length_um,5.76772e+06
coded_analyzer_eco,bench_analysis_overhead_cycles,259
coded_analyzer_eco,bench_sync_latency_cycles,11
coded_analyzer_eco,cell_area_um2,1.66981e+06
coded_analyzer_eco,core_area_um2,7.83157e+06
coded_analyzer_eco,die_area_um2,7.95664e+06
coded_analyzer_eco,excepted_endpoints,77314
coded_analyzer_eco,exceptions,11
coded_analyzer_eco,hold_slack_ns,0.013579
coded_analyzer_eco,max_delays_ns,58.51
coded_analyzer_eco,period_ns,8.51
coded_analyzer_eco,power_mw,114.224
coded_analyzer_eco,setup_slack_ns,0.088434
coded_analyzer_eco,synth_cells,136480
coded_analyzer_eco,timed_endpoints,90924
coded_analyzer_eco,wire_length_um,5.84321e+06
