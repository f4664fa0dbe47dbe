# Floorplan and scan rules on the placed block and on the flow's settings.
# Reads a DEF in OpenROAD and exits with 1 on any broken rule.

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/config.tcl

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(BUILD_DIR)/3_place.def"}]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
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
proc um {dbu} {
  return [expr {double($dbu) / [$::block getDbUnitsPerMicron]}]
}
proc level {layer} {
  return [[$::tech findLayer $layer] getRoutingLevel]
}

# Settings
rule [expr {$target_utilization == 0.63}] "target utilization is 63% ($target_utilization)"
rule [expr {$aspect_ratio == 1.5}] "outline is 1.5:1 ($aspect_ratio)"
rule [expr {min($pin_channel, $min_pin_channel) >= 6.0}] "pin channels are at least 6 um ($pin_channel, narrowed to no less than $min_pin_channel)"
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  rule [expr {[level [lindex $range 0]] >= 1 && [level [lindex $range 1]] <= [level M7]}] \
    "$name routing stays on M1 to M7 ([join $range -])"
}
rule [expr {$power_only_layers eq {M8 M9}}] "M8 and M9 carry power alone ($power_only_layers)"
dict for {edge layer} $pin_layers {
  rule [expr {[level $layer] <= [level M7]}] "$edge pins on $layer, within M1 to M7"
}

# Outline
set die  [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set ratio [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
rule [expr {abs($ratio - $aspect_ratio) < 0.02}] "core is [format "%.1f x %.1f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]] um, [format %.3f $ratio]:1"

# Macros, their halos and orientations
set macros {}
set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    set left   [expr {max($core_left, [um [$box xMin]] - $macro_halo)}]
    set right  [expr {min($core_right, [um [$box xMax]] + $macro_halo)}]
    set bottom [expr {max($core_bottom, [um [$box yMin]] - $macro_halo)}]
    set top    [expr {min($core_top, [um [$box yMax]] + $macro_halo)}]
    set halo_area [expr {$halo_area + ($right - $left) * ($top - $bottom) - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
rule [expr {[llength $macros] > 0}] "[llength $macros] macros found"

set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area + $halo_area) / $core_area}]
rule [expr {abs($utilization - 100.0 * $target_utilization) <= 3.0}] \
  "cells, taps, macros and halos fill [format %.1f $utilization]% of the core, within 3 points of [expr {100 * $target_utilization}]% (without halos [format %.1f $placed_utilization]%)"

proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    return [expr {[$pin xMax] < $middle ? "west" : "east"}]
  }
  return none
}

set engines [dict create]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  rule [expr {$orient in {R0 MY}}] "$name stands in R0 or MY ($orient)"
  rule [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "$name lies in the core"
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    rule [expr {abs([um [$box xMax]] - $core_right) < 0.1}] "$name stands against the east edge"
    rule [expr {[pin_side $inst] eq "west"}] "$name faces its pins west, to the merger"
    continue
  }
  rule [expr {abs([um [$box yMax]] - $core_top) < 0.1 || abs([um [$box yMin]] - $core_bottom) < 0.1}] \
    "$name stands against the north or south edge"
  if {[regexp {engine[^0-9]*([0-9]+)} $name -> engine]} {
    foreach {pattern role} {{bank0|ctx0|context0} context0 {bank1|ctx1|context1} context1 mag magnitude} {
      if {[regexp $pattern $name]} {
        dict set engines $engine $role $inst
      }
    }
  }
}

# Each engine: both context banks face a channel between them, and the
# magnitude macro faces the channel behind bank 1
dict for {engine roles} $engines {
  if {[dict size $roles] != 3} {
    rule 0 "engine $engine has its three macros"
    continue
  }
  set context0  [dict get $roles context0]
  set context1  [dict get $roles context1]
  set magnitude [dict get $roles magnitude]
  set gap01 [um [expr {[[$context1 getBBox] xMin] - [[$context0 getBBox] xMax]}]]
  set gap1m [um [expr {[[$magnitude getBBox] xMin] - [[$context1 getBBox] xMax]}]]
  rule [expr {[pin_side $context0] eq "east" && [pin_side $context1] eq "west" && $gap01 >= 6.0}] \
    "engine $engine: context banks face each other across [format %.2f $gap01] um"
  rule [expr {[pin_side $magnitude] eq "west" && $gap1m >= 6.0}] \
    "engine $engine: magnitude macro faces a [format %.2f $gap1m] um channel"
}

# Keep-outs: no cell and no other macro within a macro's halo
set intruders 0
set halos {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend halos [list $inst [expr {[um [$box xMin]] - $macro_halo + 0.001}] [expr {[um [$box yMin]] - $macro_halo + 0.001}] \
    [expr {[um [$box xMax]] + $macro_halo - 0.001}] [expr {[um [$box yMax]] + $macro_halo - 0.001}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]; set y0 [um [$box yMin]]; set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
  foreach halo $halos {
    lassign $halo macro left bottom right top
    if {$macro ne $inst && $x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      if {$intruders < 5} {
        puts "      [$inst getName] lies in the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
rule [expr {$intruders == 0}] "no cell or macro within $macro_halo um of a macro ($intruders found)"

# Rows: no piece so narrow that it could go without taps
set narrowest 1e9
foreach row [$block getRows] {
  set narrowest [expr {min($narrowest, [um [[$row getBBox] dx]])}]
}
rule [expr {$narrowest >= $min_row_width}] "every row is at least $min_row_width um long ([format %.2f $narrowest] um)"

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
rule [expr {$soft >= 2 * [dict size $engines]}] "soft blockages at the pin channels' mouths ($soft)"

# Pin sides and layers
set misplaced 0
set unplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  dict for {prefix side} $pin_edges {
    if {[string match $prefix* $name]} {
      set edge $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {$edge eq "" || [llength $pins] == 0} {
    incr unplaced
    puts "      $name has no planned edge or no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  set at [dict create \
    left   [expr {[$box xMin] <= [$die xMin]}] \
    right  [expr {[$box xMax] >= [$die xMax]}] \
    bottom [expr {[$box yMin] <= [$die yMin]}] \
    top    [expr {[$box yMax] >= [$die yMax]}]]
  if {![dict get $at $edge] || [level $layer] > [level M7]} {
    if {$misplaced < 5} {
      puts "      $name is not on the $edge edge within M1 to M7 ($layer)"
    }
    incr misplaced
  }
}
rule [expr {$misplaced == 0 && $unplaced == 0}] "every port on its interface's edge ($misplaced misplaced, $unplaced unplanned)"

# Layers: M8 and M9 hold supply wires alone, and no signal pin or wire
# rises above M7
set high_signal 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[level [[$shape getTechLayer] getName]] > [level M7]} {
        incr high_signal
        break
      }
    }
  }
}
rule [expr {$high_signal == 0}] "no signal wire above M7 ($high_signal nets)"
foreach net {VDD VSS} {
  set layers {}
  set supply [$block findNet $net]
  if {$supply ne "NULL"} {
    foreach swire [$supply getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  rule [expr {"M8" in $layers && "M9" in $layers}] "$net has straps on M8 and M9 ([join $layers { }])"
}

# Scan: every plain flop is a scan flop, and each SE is fed by scan_en
# through buffers and pairs of inverters
set plain 0
set unfed 0
set scan 0
set scan_enable [[$block findBTerm scan_en] getNet]
proc fed_by {net root} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $root} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match *INV* $master]} {
      incr inversions
    } elseif {![regexp {BUF|^HB} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN|^DFFHQx4|^DFFLQx4} $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![fed_by $net $scan_enable]} {
      incr unfed
    }
  }
}
rule [expr {$plain == 0}] "no flop without a scan twin is left ($plain)"
rule [expr {$scan > 0 && $unfed == 0}] "$scan scan flops, every SE fed by scan_en ($unfed not)"

puts "$checks rules, $failures broken"
exit [expr {$failures == 0 && $checks > 0 ? 0 : 1}]
