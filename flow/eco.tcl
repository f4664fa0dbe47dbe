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

extract_routed

# Useful skew for what the repair leaves. A register that still misses setup,
# while its own paths out keep 40 ps and its hold 20 ps, is clocked through
# one more buffer, about 15 ps later at SS and 7 ps at FF.
proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

set skewed {}
if {[worst_slack -max -corner slow] < 0} {
  global_route -start_incremental
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set inst [get_cells -of_objects [get_property $path endpoint]]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin] == 0 || [get_full_name $inst] in $skewed} {
      continue
    }
    set data_pins [get_pins -of_objects $inst -filter "direction == input"]
    if {[worst_path_slack -from $inst -path_delay max -corner slow] < $skew_setup_room
        || [worst_path_slack -to $data_pins -path_delay min -corner fast] < $skew_hold_room} {
      continue
    }
    insert_buffer -buffer_cell $skew_buffer -load_pins $clock_pin \
      -buffer_name clkbuf_skew_[llength $skewed] -net_name clkbuf_skew_[llength $skewed]_clk
    lappend skewed [get_full_name $inst]
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -or_seed 1
  extract_routed
}

save_stage 5_3_eco

set report [open $report_dir/5_3_eco.rpt w]
foreach {label value} [list "setup WNS slow" [lindex $before 0] "hold WNS fast" [lindex $before 1] "hold WNS slow" [lindex $before 2]] {
  puts $report [format "%-16s %.1f ps before" $label $value]
}
puts $report [format "%-16s %.1f ps after" "setup WNS slow" [worst_slack -max -corner slow]]
puts $report [format "%-16s %.1f ps after" "hold WNS fast" [worst_slack -min -corner fast]]
puts $report [format "%-16s %.1f ps after" "hold WNS slow" [worst_slack -min -corner slow]]
puts $report [format "%-16s %d" "skewed registers" [llength $skewed]]
foreach name $skewed {
  puts $report "  $name"
}
close $report
