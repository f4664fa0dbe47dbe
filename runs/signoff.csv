name,figure,value
maribo_cabac,bench_bins_per_cycle,11.57
maribo_cabac,bench_cycles,3560
maribo_cabac,bench_workload_end_ns,4432.4
maribo_cabac,bench_workload_start_ns,1466.9
maribo_cabac,cell_area_um2,18845.8
maribo_cabac,core_area_um2,36734.6
maribo_cabac,die_area_um2,37584.2
maribo_cabac,excepted_endpoints,7362
maribo_cabac,exceptions,26
maribo_cabac,hold_slack_ns,0.010674
maribo_cabac,max_delays_ns,30.8333
maribo_cabac,period_ns,0.8333
maribo_cabac,power_mw,116.335
maribo_cabac,setup_slack_ns,0.012598
maribo_cabac,synth_cells,116102
maribo_cabac,timed_endpoints,228100
maribo_cabac,wire_length_um,871151
