# Synthesis of the block at the slow corner

set top      $::env(DESIGN)
set out      $::env(SYNTH_DIR)
set reports  $::env(REPORT_DIR)

set_thread_count $::env(NUM_CORES)

# Libraries: the three thresholds first, the macros last, since the first file sets the units
foreach lib [concat $::env(LIB_SLOW) $::env(LIB_MACRO)] {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF)] {
  read_lef $lef
}

# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops, clock gates and the
# smallest drive strengths are left to layout, as the platform does.
set_dont_use [concat {*DFFHQx4* *DFFLQx4* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*} $::env(SYNTH_DONT_USE)]

# Registers keep the names and values of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules keep their names on the cells, so that layout and counts find them
set_keep_hierarchy -all -across

set parameters {}
if {[info exists ::env(ENGINES)] && $::env(ENGINES) ne ""} {
  lappend parameters -parameter ENGINES=$::env(ENGINES)
}
read_rtl -top $top {*}$parameters {*}$::env(RTL_FILES)

read_sdc -read_dir [file dirname $::env(FLOW_SDC)] $::env(FLOW_SDC)

# The layout flow buffers no ports
set_layout_estimate -no_port_buffers

synthesize -stages $out/1_synth_stages

write_netlist -flat -paths $out/1_synth.v
write_register_record $out/1_synth.registers.tsv

report_results > $reports/1_synth_results.rpt
report_cell_usage > $reports/1_synth_cells.rpt
report_estimate > $reports/1_synth_estimate.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/1_synth_checks.rpt
report_checks -path_count 20 -format end > $reports/1_synth_ends.rpt
report_checks > $reports/1_synth_path.rpt

# Summary: cells of each module, as one instance, and the share of each threshold
set stream [open $reports/1_synth_cells.rpt]
set lines [split [read $stream] \n]
close $stream
set summary [open $reports/1_synth_summary.rpt w]
set module ""
set flavors [dict create L 0 R 0 SL 0]
foreach line $lines {
  if {[regexp {^=== (.+) ===$} $line -> module]} {
    continue
  }
  if {[regexp {^\s+([0-9]+)\s+([0-9.]+) cells$} $line -> count area] && $module ne ""} {
    set label [expr {$module eq "design hierarchy" ? "total" : $module}]
    puts $summary [format "%-24s %8d cells %10.1f um2" $label $count $area]
  }
  if {$module eq "design hierarchy" && [regexp {^\s+([0-9]+)\s+[0-9.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count flavor]} {
    dict incr flavors $flavor $count
  }
}
set logic [expr {[dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL]}]
dict for {flavor count} $flavors {
  puts $summary [format "%-24s %8d cells %9.1f%%" ${flavor}VT $count [expr {100.0 * $count / $logic}]]
}
close $summary
