name,figure,value
coded_analyzer,bench_analysis_overhead_cycles,259
coded_analyzer,bench_sync_latency_cycles,11
coded_analyzer,cell_area_um2,1.74239e+06
coded_analyzer,core_area_um2,7.83157e+06
coded_analyzer,die_area_um2,7.95664e+06
coded_analyzer,excepted_endpoints,77202
coded_analyzer,exceptions,11
coded_analyzer,hold_slack_ns,-0.324806
coded_analyzer,max_delays_ns,58.51
coded_analyzer,period_ns,8.51
coded_analyzer,power_mw,118.244
coded_analyzer,setup_slack_ns,-2.43197
coded_analyzer,synth_cells,135039
coded_analyzer,timed_endpoints,90765
