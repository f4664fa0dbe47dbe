# Row area, standard-cell area and fill of each pin channel between two facing macros on a placed DEF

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

# Area in um2 that a box shares with a channel
proc overlap {channel x0 y0 x1 y1} {
  lassign $channel left bottom right top
  set width  [expr {min($x1, $right) - max($x0, $left)}]
  set height [expr {min($y1, $top) - max($y0, $bottom)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {[um $width] * [um $height]}]
}

# Pin edge of a macro. The macros carry their signal pins on the west or
# east edge alone, so only channels running north to south are looked for.
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMax] <= $middle} {
      lappend sides west
    } elseif {[$pin xMin] >= $middle} {
      lappend sides east
    } else {
      lappend sides middle
    }
  }
  set sides [lsort -unique $sides]
  return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "mixed"}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Channels: a macro facing east and the next macro east of it in the same
# rows, facing west
set channels {}
foreach west $macros {
  if {[pin_side $west] ne "east"} {
    continue
  }
  set west_box [$west getBBox]
  set east ""
  foreach other $macros {
    set box [$other getBBox]
    if {[$box xMin] < [$west_box xMax] || [$box yMin] >= [$west_box yMax] || [$box yMax] <= [$west_box yMin]} {
      continue
    }
    if {$east eq "" || [$box xMin] < [[$east getBBox] xMin]} {
      set east $other
    }
  }
  if {$east eq "" || [pin_side $east] ne "west"} {
    continue
  }
  set east_box [$east getBBox]
  lappend channels [list $west $east [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
    [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]]
}
if {[llength $channels] == 0} {
  fail "no pin channel between two facing macros among the [llength $macros] macros of $def"
}

# Row area in each channel
set row_area [lrepeat [llength $channels] 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index 0
  foreach channel $channels {
    lset row_area $index [expr {[lindex $row_area $index] + [overlap [lindex $channel 2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    incr index
  }
}

# Standard cells in each channel, taps and end caps apart
set cell_area [lrepeat [llength $channels] 0.0]
set tap_area  [lrepeat [llength $channels] 0.0]
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  set tap [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
  set index 0
  foreach channel $channels {
    set area [overlap [lindex $channel 2] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$area > 0} {
      lset cell_area $index [expr {[lindex $cell_area $index] + $area}]
      if {$tap} {
        lset tap_area $index [expr {[lindex $tap_area $index] + $area}]
      }
    }
    incr index
  }
}
if {$unplaced > 0} {
  fail "$unplaced standard cells are not placed"
}

# Table: the macros' shared path and their own names, then the figures in
# um from the die's lower left and in um2
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
puts "design $def"
puts "cells include taps and end caps, whose share is given apart"
puts [format "%-58s %8s %8s %8s %8s %6s   %8s %8s %7s %6s" \
  channel x0 y0 x1 y1 width rows cells taps fill_%]
set index 0
set total_rows 0.0
set total_cells 0.0
foreach channel $channels {
  lassign $channel west east box
  lassign $box x0 y0 x1 y1
  set west_path [split [string map {\\ {}} [$west getName]] .]
  set east_path [split [string map {\\ {}} [$east getName]] .]
  set first 0
  while {$first < [llength $west_path] - 1 && [lindex $west_path $first] eq [lindex $east_path $first]} {
    incr first
  }
  set name "[join [lrange $west_path 0 $first-1] .] [join [lrange $west_path $first end] .]|[join [lrange $east_path $first end] .]"
  set rows [lindex $row_area $index]
  set cells [lindex $cell_area $index]
  if {$rows <= 0} {
    fail "channel $name holds no rows"
  }
  puts [format "%-58s %8.3f %8.3f %8.3f %8.3f %6.2f   %8.2f %8.2f %7.2f %6.1f" \
    $name [um [expr {$x0 - $die_x}]] [um [expr {$y0 - $die_y}]] [um [expr {$x1 - $die_x}]] [um [expr {$y1 - $die_y}]] \
    [um [expr {$x1 - $x0}]] \
    $rows $cells [lindex $tap_area $index] [expr {100.0 * $cells / $rows}]]
  set total_rows [expr {$total_rows + $rows}]
  set total_cells [expr {$total_cells + $cells}]
  incr index
}
puts [format "%d channels, %.2f um2 of rows, %.2f um2 of cells, %.1f%% filled" \
  [llength $channels] $total_rows $total_cells [expr {100.0 * $total_cells / $total_rows}]]
