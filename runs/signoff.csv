name,figure,value
gse_engine,bench_throughput_n_mbps,6396.2
gse_engine,bench_throughput_w_mbps,12367.4
gse_engine,cell_area_um2,1.31554e+06
gse_engine,core_area_um2,1.20677e+07
gse_engine,die_area_um2,1.22358e+07
gse_engine,excepted_endpoints,22144
gse_engine,exceptions,45
gse_engine,hold_slack_ns,0.068885
gse_engine,max_delays_ns,64.999
gse_engine,period_ns,8.333
gse_engine,power_mw,258.385
gse_engine,setup_slack_ns,0.088217
gse_engine,synth_cells,49915
gse_engine,timed_endpoints,95338
gse_engine,wire_length_um,5.94422e+06
gse_reasm,bench_throughput_n_mbps,6396.2
gse_reasm,bench_throughput_w_mbps,12367.4
gse_reasm,cell_area_um2,1.20316e+06
gse_reasm,core_area_um2,2.44363e+06
gse_reasm,die_area_um2,2.51191e+06
gse_reasm,excepted_endpoints,21102
gse_reasm,exceptions,27
gse_reasm,hold_slack_ns,0.073294
gse_reasm,max_delays_ns,84.999
gse_reasm,period_ns,8.333
gse_reasm,power_mw,43.5351
gse_reasm,setup_slack_ns,0.330236
gse_reasm,synth_cells,51480
gse_reasm,timed_endpoints,91874
gse_reasm,wire_length_um,3.96335e+06
