name,figure,value
maribo_cabac,bench_bins_per_cycle,13.24
maribo_cabac,bench_cycles,3726
maribo_cabac,bench_workload_end_ns,4570.7
maribo_cabac,bench_workload_start_ns,1466.9
maribo_cabac,cell_area_um2,18336.5
maribo_cabac,core_area_um2,37209.3
maribo_cabac,die_area_um2,38064.3
maribo_cabac,excepted_endpoints,8250
maribo_cabac,exceptions,26
maribo_cabac,hold_slack_ns,0.008977
maribo_cabac,max_delays_ns,30.8333
maribo_cabac,period_ns,0.8333
maribo_cabac,power_mw,136.971
maribo_cabac,setup_slack_ns,0.015529
maribo_cabac,synth_cells,118802
maribo_cabac,timed_endpoints,191450
maribo_cabac,wire_length_um,932050
