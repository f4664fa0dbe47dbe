source [file join [file dirname [info script]] setup.tcl]

load_stage 2_3_pdn

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Global placement, then repair on placement wires
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
flow_hook after_repair

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 3_place

# Reports
set report [open $report_dir/3_place.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set flavors [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

note "cells            $cells, [format %.1f $cell_area] um2 with taps"
note "macros           [format %.1f $macro_area] um2"
note "utilization      [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]% of [format %.1f $core_area] um2"
dict for {flavor count} $flavors {
  note [format "%-16s %d cells, %.1f%%" ${flavor}VT $count [expr {100.0 * $count / $cells}]]
}
note "setup WNS slow   [format %.1f [worst_slack -max -corner slow]] ps"
note "setup TNS slow   [format %.1f [total_negative_slack -max -corner slow]] ps"
note "hold WNS fast    [format %.1f [worst_slack -min -corner fast]] ps"
close $report

report_checks -path_delay max -corner slow -group_path_count 20 -format end > $report_dir/3_place_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} >> $report_dir/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format end > $report_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_checks.rpt
flow_hook place_reports
