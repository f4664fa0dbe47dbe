source [file join [file dirname [info script]] setup.tcl]

load_stage 5_1_global_route

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -or_seed 1
flow_hook after_route

save_stage 5_2_detail_route
