# Bump array over the block and the feed points that it gives the grid

# Bump sites as {net x y}, in um from the die's lower left corner: one
# array at bump_pitch whatever the net, VDD and VSS in a checkerboard with
# VDD on the south-west bump, centred on the die with as many bumps as fit
# with their pads inside it
proc bump_sites {die_width die_height} {
  set columns [expr {int(($die_width - $::bump_size) / $::bump_pitch) + 1}]
  set rows    [expr {int(($die_height - $::bump_size) / $::bump_pitch) + 1}]
  set first_x [expr {($die_width - ($columns - 1) * $::bump_pitch) / 2.0}]
  set first_y [expr {($die_height - ($rows - 1) * $::bump_pitch) / 2.0}]
  set sites {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$first_x + $i * $::bump_pitch}] [expr {$first_y + $j * $::bump_pitch}]]
    }
  }
  return $sites
}

# Feed points of one net on its straps of one layer, as {bumps straps bare
# points} with points in um. A strap under a pad is fed on the pad's
# centre line, or at the strap's end where it stops inside the pad. A
# strap that the pad only partly covers is fed at the pad's edge.
proc bump_feed_points {block net layer} {
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set die_left   [expr {[$die xMin] / $scale}]
  set die_bottom [expr {[$die yMin] / $scale}]
  set half_pad   [expr {$::bump_size / 2.0}]

  set straps {}
  set supply [$block findNet $net]
  if {$supply ne "NULL"} {
    foreach swire [$supply getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
          continue
        }
        lappend straps [lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / $scale}}]
      }
    }
  }

  set bumps 0
  set bare {}
  set points {}
  foreach site [bump_sites [expr {[$die dx] / $scale}] [expr {[$die dy] / $scale}]] {
    lassign $site bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    set x [expr {$die_left + $x}]
    set y [expr {$die_bottom + $y}]
    incr bumps
    set fed 0
    foreach strap $straps {
      lassign $strap left bottom right top
      if {$right <= $x - $half_pad || $left >= $x + $half_pad || $top <= $y - $half_pad || $bottom >= $y + $half_pad} {
        continue
      }
      if {$top - $bottom >= $right - $left} {
        set across [expr {min(max(($left + $right) / 2.0, $x - $half_pad), $x + $half_pad)}]
        set point [list $across [expr {min(max($y, $bottom), $top)}]]
      } else {
        set across [expr {min(max(($bottom + $top) / 2.0, $y - $half_pad), $y + $half_pad)}]
        set point [list [expr {min(max($x, $left), $right)}] $across]
      }
      lappend points [lmap value $point {format %.3f $value}]
      incr fed
    }
    if {$fed == 0} {
      lappend bare [format "(%.1f, %.1f)" $x $y]
    }
  }
  set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
  return [list $bumps [llength $straps] $bare $points]
}
