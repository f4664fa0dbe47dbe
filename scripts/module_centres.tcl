# Cell count, centre, bounding box and nearest die edge of each top-level unit on a placed DEF

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(BUILD_DIR)/3_place.def"}]
if {![file isfile $def] || ![file readable $def]} {
  puts "FAIL  cannot read $def"
  exit 1
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]
proc fail {text} {
  puts "FAIL  $text"
  exit 1
}
proc um {dbu} {
  return [expr {double($dbu) / $::per_micron}]
}

# Expected units: the shared ones, and one per engine that owns macros
set expected {u_distributor u_merger u_csr u_tap u_mbist}
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^g_engine\[([0-9]+)\]\.} [string map {\\ {}} [$inst getName]] -> engine]} {
    lappend engines $engine
  }
}
if {[llength $engines] == 0} {
  fail "no engine macros in $def, so the engines are unknown"
}
foreach engine [lsort -integer -unique $engines] {
  lappend expected "g_engine\[$engine\]"
}

# Cells by the first level of their instance path
set units [dict create]
set top_level 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {![regexp {^([^.]+)\.} [string map {\\ {}} [$inst getName]] -> unit]} {
    incr top_level
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0 0.0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $units $unit] count sum_x sum_y left bottom right top
  dict set units $unit [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}] \
    [expr {min($left, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
    [expr {max($right, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
if {$unplaced > 0} {
  fail "$unplaced standard cells are not placed"
}

# Table, in um from the die's lower left
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
puts "design $def"
puts "die    [format %.3f $die_width] x [format %.3f $die_height] um"
puts [format "%-14s %6s %9s %9s   %8s %8s %8s %8s   %-5s %8s" \
  unit cells centre_x centre_y box_x0 box_y0 box_x1 box_y1 edge distance]
set missing {}
foreach unit [lsort -dictionary -unique [concat $expected [dict keys $units]]] {
  if {![dict exists $units $unit]} {
    puts [format "%-14s %6d" $unit 0]
    lappend missing $unit
    continue
  }
  lassign [dict get $units $unit] count sum_x sum_y left bottom right top
  set x [um [expr {$sum_x / $count - $die_x}]]
  set y [um [expr {$sum_y / $count - $die_y}]]
  set edges [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
  set edge west
  dict for {side distance} $edges {
    if {$distance < [dict get $edges $edge]} {
      set edge $side
    }
  }
  puts [format "%-14s %6d %9.2f %9.2f   %8.2f %8.2f %8.2f %8.2f   %-5s %8.2f" \
    $unit $count $x $y \
    [um [expr {$left - $die_x}]] [um [expr {$bottom - $die_y}]] [um [expr {$right - $die_x}]] [um [expr {$top - $die_y}]] \
    $edge [dict get $edges $edge]]
}
puts "$top_level standard cells stand at the top level, outside every unit"

if {[llength $missing] > 0} {
  fail "no cells in [join $missing {, }]"
}
