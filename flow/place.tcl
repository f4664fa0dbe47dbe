source [file join [file dirname [info script]] setup.tcl]

load_stage 3_2_scan_stitch

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Port buffers, then repair on placement wires. The nets between the ports
# and their buffers are kept as they are, so that later repairs can't put
# logic straight on a port again.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk pclk tck}} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup
flow_hook after_repair

# SLVT share: where repairs leave more SLVT cells than the specification
# allows, those with the most slack become their LVT twins
set db [ord::get_db]
set logic 0
set slvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    lappend slvt $inst
  }
}
set excess [expr {[llength $slvt] - int($slvt_share * $logic)}]
if {$excess > 0} {
  set ranked {}
  foreach inst $slvt {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $inst]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    set inst [lindex $entry 1]
    regsub {_SL$} [[$inst getMaster] getName] _L twin
    $inst swapMaster [$db findMaster $twin]
  }
  puts "SLVT share: $excess of [llength $slvt] SLVT cells became LVT"
}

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
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

note "cells            $cells without taps, [format %.1f $cell_area] um2 with them"
note "macros           [format %.1f $macro_area] um2"
note "utilization      [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]% of [format %.1f $core_area] um2"
foreach flavor {L R SL} {
  set count [expr {[dict exists $flavors $flavor] ? [dict get $flavors $flavor] : 0}]
  note [format "%-16s %d cells, %.1f%%" ${flavor}VT $count [expr {100.0 * $count / $cells}]]
}
note "SLVT limit       [expr {100 * $slvt_share}]% of the cells"
note "setup WNS slow   [format %.1f [worst_slack -max -corner slow]] ps"
note "setup TNS slow   [format %.1f [total_negative_slack -max -corner slow]] ps"
note "hold WNS fast    [format %.1f [worst_slack -min -corner fast]] ps"

report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -format end > $report_dir/3_place_setup.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout} >> $report_dir/3_place_setup.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 -format end > $report_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_checks.rpt
flow_hook place_reports

# Congestion estimate: a global route of the saved placement
set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
tee -variable routes [list global_route -allow_congestion -verbose]
if {![regexp {.*Overflow[a-z ]*: ([0-9]+) tracks on ([0-9]+) gcell edges} $routes -> tracks edges]
    || ![regexp {Total +[0-9]+ +[0-9]+ +([0-9.]+)%} $routes -> usage]
    || ![regexp {Total wirelength: ([0-9]+) um} $routes -> wirelength]} {
  error "global route printed no overflow, usage or wire length"
}
note "global route     $tracks tracks short on $edges gcell edges, $usage% of the tracks, $wirelength um"
close $report
