# SLVT share and utilization of the routed block. Reads a DEF in OpenROAD
# and exits with 1 on any broken rule.

set def         [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(BUILD_DIR)/6_final.def"}]
set slvt_limit  [expr {[info exists ::env(CHECK_SLVT_LIMIT_PCT)] ? $::env(CHECK_SLVT_LIMIT_PCT) : 32.0}]
set utilization_target [expr {[info exists ::env(CHECK_UTILIZATION_PCT)] ? $::env(CHECK_UTILIZATION_PCT) : 63.0}]
set utilization_tolerance 3.0

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set failures 0
set checks 0
proc rule {ok text} {
  incr ::checks
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}
proc um2 {dbu2} {
  set scale [$::block getDbUnitsPerMicron]
  return [expr {double($dbu2) / ($scale * $scale)}]
}

# Instances by kind. Fill and decap cells (CORE SPACER), taps (CORE WELLTAP)
# and any other physical-only class stay out of the cell count; taps still
# count as area, as in the sign-off placement figure.
set physical_only {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
set tap_area 0.0
set macro_area 0.0
set excluded [dict create]
set excluded_masters [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type in $physical_only} {
    dict incr excluded $type
    dict set excluded_masters $type $name 1
    if {$type eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    }
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {$flavour eq "SL"} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}
dict for {type count} $excluded {
  puts "excluded: $count $type ([join [lsort [dict keys [dict get $excluded_masters $type]]] {, }])"
}
rule [expr {[llength $unknown] == 0}] \
  "every standard cell has a threshold flavour in its name ([llength $unknown] not[expr {[llength $unknown] ? ": [join [lrange [lsort -unique $unknown] 0 4] {, }]" : ""}])"

# SLVT share of the cells
if {$cells == 0} {
  rule 0 "standard cells found in $def"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  rule [expr {$share <= $slvt_limit}] \
    [format "SLVT is %.2f%% of the %d cells (%d), at most %.0f%% (%.2f%% of their area)" \
       $share $cells $slvt $slvt_limit [expr {100.0 * $slvt_area / $cell_area}]]
}

# Utilization of the core
set core [$block getCoreArea]
set core_area [um2 [expr {[$core dx] * [$core dy]}]]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "core %.1f um2: cells %.1f, taps %.1f, macros %.1f um2" $core_area $cell_area $tap_area $macro_area]
rule [expr {$core_area > 0 && abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "cells, taps and macros fill %.2f%% of the core, within %.0f points of %.0f%%" \
     $utilization $utilization_tolerance $utilization_target]

puts "$checks rules, $failures broken"
exit [expr {$failures == 0 && $checks > 0 ? 0 : 1}]
