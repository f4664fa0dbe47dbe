source [file join [file dirname [info script]] setup.tcl]

# Static drop at the floorplan, before any cell is placed. The logic's
# share of the workload's power is spread evenly over the rows, and each
# macro draws what sign-off counts for it. Nothing of this session is saved.
load_stage 2_3_pdn

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Logic power: the workload's power less the macros
set macro_total 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set power [dict get $macro_power [$master getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macro_total [expr {$macro_total + $power}]
  } elseif {[$inst getPlacementStatus] eq "NONE"} {
    lappend cells $inst
  }
}
set total $workload_power
set logic_power [expr {$total - $macro_total}]

# Cells stand at even steps along the rows
set row_length 0
foreach row [$block getRows] {
  incr row_length [[$row getBBox] dx]
}
set step [expr {double($row_length) / [llength $cells]}]
set cell_power [expr {$logic_power / [llength $cells]}]
set position 0.0
set rows [$block getRows]
set row [lindex $rows 0]
set row_index 0
set row_start 0
foreach inst $cells {
  while {$position - $row_start >= [[$row getBBox] dx]} {
    incr row_start [[$row getBBox] dx]
    set row [lindex $rows [incr row_index]]
  }
  set box [$row getBBox]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + int($position - $row_start)}] [$box yMin]
  $inst setPlacementStatus PLACED
  set_pdnsim_inst_power -inst [$inst getName] -power $cell_power
  set position [expr {$position + $step}]
}

# Bumps: each feeds the M9 straps of its net under its pad at the points
# of sign-off's feed table, each a square as wide as the strap
set voltage [dict get $supply typical]
set feed_size [lindex [dict get $straps M9] 0]
set results {}
foreach net {VDD VSS} {
  lassign [bump_feed_points $block $net M9] count strap_count bare points
  if {[llength $bare]} {
    error "$net bumps with no M9 strap of their own under the pad: $bare"
  }
  set sources [file join $build_dir 2_4_ir.$net.vsrc]
  set stream [open $sources w]
  foreach point $points {
    puts $stream "[join $point {, }], $feed_size, [expr {$net eq "VDD" ? $voltage : 0.0}]"
  }
  close $stream

  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $voltage : 0.0}]
  tee -variable analysis [list analyze_power_grid -net $net -corner slow -vsrc $sources \
    -voltage_file [file join $build_dir 2_4_ir.$net.csv]]
  if {![regexp {Worstcase IR drop: *([-0-9.eE+]+) *([mu]?V)} $analysis -> drop unit]} {
    error "no worst drop in the analysis of $net"
  }
  set scale [dict get {V 1.0 mV 1e-3 uV 1e-6} $unit]
  set drop_mv [expr {abs($drop) * $scale * 1e3}]
  lappend results $net $count [llength $points] $drop_mv
}

set report [open $report_dir/2_4_ir.rpt w]
set lines [list \
  "core area        [format %.1f $core_area] um2" \
  "power            [format %.1f [expr {$total * 1e3}]] mW, supply $voltage V" \
  "macros           [format %.1f [expr {$macro_total * 1e3}]] mW" \
  "logic            [format %.1f [expr {$logic_power * 1e3}]] mW over [llength $cells] cells" \
  "bumps            $bump_size um pads at a $bump_pitch um pitch, checkerboard"]
set worst 0.0
foreach {net count feeds drop_mv} $results {
  set percent [expr {100.0 * $drop_mv / ($voltage * 1e3)}]
  set worst [expr {max($worst, $percent)}]
  lappend lines [format "%-16s %d bumps, %d feed points, worst drop %.2f mV, %.2f%% of the supply" $net $count $feeds $drop_mv $percent]
}
lappend lines [format "limit            %.2f%% per rail: %s" $drop_limit_pct [expr {$worst <= $drop_limit_pct ? "met" : "missed"}]]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
