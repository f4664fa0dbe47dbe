source [file join [file dirname [info script]] setup.tcl]

load_stage 5_2_detail_route

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Timing on the routed wires, each corner with its own annotation
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/5_3_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::build_dir/5_3_eco.spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_routed
set before [list [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

# Repair the last misses, then route only what changed
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/5_3_eco_drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
  -or_seed 1

save_stage 5_3_eco

extract_routed
set report [open $report_dir/5_3_eco.rpt w]
foreach {label value} [list "setup WNS slow" [lindex $before 0] "hold WNS fast" [lindex $before 1] "hold WNS slow" [lindex $before 2]] {
  puts $report [format "%-16s %.1f ps before" $label $value]
}
puts $report [format "%-16s %.1f ps after" "setup WNS slow" [worst_slack -max -corner slow]]
puts $report [format "%-16s %.1f ps after" "hold WNS fast" [worst_slack -min -corner fast]]
puts $report [format "%-16s %.1f ps after" "hold WNS slow" [worst_slack -min -corner slow]]
close $report
