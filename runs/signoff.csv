name,figure,value
maribo_cabac,bench_bins_per_cycle,13.24
maribo_cabac,bench_cycles,3726
maribo_cabac,bench_workload_end_ns,4570.7
maribo_cabac,bench_workload_start_ns,1466.9
maribo_cabac,cell_area_um2,18091
maribo_cabac,core_area_um2,36726.1
maribo_cabac,die_area_um2,37575.6
maribo_cabac,excepted_endpoints,8246
maribo_cabac,exceptions,26
maribo_cabac,hold_slack_ns,0.008333
maribo_cabac,max_delays_ns,30.8333
maribo_cabac,period_ns,0.8333
maribo_cabac,power_mw,136.294
maribo_cabac,setup_slack_ns,0.014988
maribo_cabac,synth_cells,116098
maribo_cabac,timed_endpoints,191453
maribo_cabac,wire_length_um,916050
