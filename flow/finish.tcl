source [file join [file dirname [info script]] setup.tcl]

load_stage 5_3_eco

set block [ord::get_db_block]

# Fill every gap in the rows, and tie the new cells to the grid
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose

save_stage 6_final
write_verilog $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# Timing on extracted wires, each corner with its own annotation
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set report [open $report_dir/6_final.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
}
note "cells            [llength [get_cells *]]"
note "setup WNS slow   [format %.1f [worst_slack -max -corner slow]] ps"
note "setup TNS slow   [format %.1f [total_negative_slack -max -corner slow]] ps"
note "setup WNS fast   [format %.1f [worst_slack -max -corner fast]] ps"
note "hold WNS slow    [format %.1f [worst_slack -min -corner slow]] ps"
note "hold WNS fast    [format %.1f [worst_slack -min -corner fast]] ps"
note "hold TNS fast    [format %.1f [total_negative_slack -min -corner fast]] ps"
close $report
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -format end > $report_dir/6_final_setup.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout} >> $report_dir/6_final_setup.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 -format end > $report_dir/6_final_hold.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 3 >> $report_dir/6_final_hold.rpt
report_clock_skew > $report_dir/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_checks.rpt
