name,figure,value
maribo_cabac,bench_bins_per_cycle,17.61
maribo_cabac,bench_cycles,3733
maribo_cabac,bench_workload_end_ns,4576.5
maribo_cabac,bench_workload_start_ns,1466.9
maribo_cabac,cell_area_um2,25224.6
maribo_cabac,core_area_um2,49832.3
maribo_cabac,die_area_um2,50821
maribo_cabac,excepted_endpoints,10744
maribo_cabac,exceptions,26
maribo_cabac,hold_slack_ns,0.011532
maribo_cabac,max_delays_ns,30.8333
maribo_cabac,period_ns,0.8333
maribo_cabac,power_mw,179.196
maribo_cabac,setup_slack_ns,0.005852
maribo_cabac,synth_cells,160430
maribo_cabac,timed_endpoints,260460
maribo_cabac,wire_length_um,1.27712e+06
