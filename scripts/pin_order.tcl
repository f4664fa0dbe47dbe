# Pin order of the block, by edge, from the placed pins of a DEF

set def    [expr {[info exists ::env(PIN_DEF)] ? $::env(PIN_DEF) : "$::env(BUILD_DIR)/6_final.def"}]
set output [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "$::env(BUILD_DIR)/$::env(DESIGN)_pin_order.csv"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
proc microns {dbu} {
  return [format %.3f [expr {double($dbu) / $::scale}]]
}

# Edge of each signal pin, and its place along the edge: west and east
# count from the south, north and south from the west
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin $name has [llength $bpins] shapes, not one"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
    set along $x
  } else {
    error "pin $name lies off the die's edges"
  }
  lappend rows [list $edge $along $name [string tolower [$bterm getIoType]] \
                  [[$box getTechLayer] getName] [microns $x] [microns $y]]
}

set stream [open $output w]
puts $stream "# pin order of [$block getName], written by scripts/pin_order.tcl from [file tail $def]"
puts $stream "edge,position,pin,direction,layer,x_um,y_um"
set counts [dict create]
foreach edge {west north east south} {
  set position 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    incr position
    puts $stream [join [list $edge $position $name $direction $layer $x $y] ,]
  }
  dict set counts $edge $position
}
close $stream

dict for {edge count} $counts {
  puts "$edge: $count pins"
}
puts "[llength $rows] pins written to $output"
