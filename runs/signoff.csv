name,figure,value
coded_analyzer,bench_analysis_overhead_cycles,259
coded_analyzer,bench_sync_latency_cycles,11
coded_analyzer,cell_area_um2,1.73281e+06
coded_analyzer,core_area_um2,7.83157e+06
coded_analyzer,die_area_um2,7.95664e+06
coded_analyzer,excepted_endpoints,79446
coded_analyzer,exceptions,11
coded_analyzer,hold_slack_ns,0.030541
coded_analyzer,max_delays_ns,58.51
coded_analyzer,period_ns,8.51
coded_analyzer,power_mw,118.67
coded_analyzer,setup_slack_ns,0.036674
coded_analyzer,synth_cells,143587
coded_analyzer,timed_endpoints,93428
coded_analyzer,wire_length_um,6.03993e+06
coded_analyzer_eco,bench_analysis_overhead_cycles,259
coded_analyzer_eco,bench_sync_latency_cycles,11
coded_analyzer_eco,cell_area_um2,1.74002e+06
coded_analyzer_eco,core_area_um2,7.83157e+06
coded_analyzer_eco,die_area_um2,7.95664e+06
coded_analyzer_eco,excepted_endpoints,79482
coded_analyzer_eco,exceptions,11
coded_analyzer_eco,hold_slack_ns,0.030796
coded_analyzer_eco,max_delays_ns,58.51
coded_analyzer_eco,period_ns,8.51
coded_analyzer_eco,power_mw,118.708
coded_analyzer_eco,setup_slack_ns,0.04409
coded_analyzer_eco,synth_cells,145148
coded_analyzer_eco,timed_endpoints,93500
coded_analyzer_eco,wire_length_um,6.12067e+06
