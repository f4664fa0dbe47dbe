source [file join [file dirname [info script]] setup.tcl]

load_stage 4_cts

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment

# Global route, then repair on its wires
global_route -guide_file $build_dir/5_1_global_route.guide \
  -congestion_report_file $report_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# The repairs moved cells, so their nets are routed again
global_route -guide_file $build_dir/5_1_global_route.guide \
  -congestion_report_file $report_dir/5_1_congestion.rpt

# ASAP7's technology LEF states no antenna rules, so this finds nothing
# there; it stays so that a changed LEF is repaired
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  repair_antennas
}
estimate_parasitics -global_routing

save_stage 5_1_global_route

set report [open $report_dir/5_1_global_route.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
}
note "cells            [llength [get_cells *]]"
note "antenna nets     $antenna_violations"
note "setup WNS slow   [format %.1f [worst_slack -max -corner slow]] ps"
note "setup TNS slow   [format %.1f [total_negative_slack -max -corner slow]] ps"
note "hold WNS fast    [format %.1f [worst_slack -min -corner fast]] ps"
note "hold WNS slow    [format %.1f [worst_slack -min -corner slow]] ps"
close $report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -format end > $report_dir/5_1_setup.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout} >> $report_dir/5_1_setup.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 -format end > $report_dir/5_1_hold.rpt
