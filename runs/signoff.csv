name,figure,value
maribo_cabac,bench_bins_per_cycle,16.97
maribo_cabac,bench_cycles,3874
maribo_cabac,bench_workload_end_ns,4694
maribo_cabac,bench_workload_start_ns,1466.9
maribo_cabac,cell_area_um2,24270.6
maribo_cabac,core_area_um2,48425.2
maribo_cabac,die_area_um2,49399.9
maribo_cabac,excepted_endpoints,10234
maribo_cabac,exceptions,26
maribo_cabac,hold_slack_ns,0.012029
maribo_cabac,max_delays_ns,30.8333
maribo_cabac,period_ns,0.8333
maribo_cabac,power_mw,178.712
maribo_cabac,setup_slack_ns,0.018079
maribo_cabac,synth_cells,154887
maribo_cabac,timed_endpoints,248916
maribo_cabac,wire_length_um,1.23073e+06
