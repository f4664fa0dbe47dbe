# Hand-off views against the final DEF. Exits with 1 on any broken rule.

set design $::env(DESIGN)
set def    [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(BUILD_DIR)/6_final.def"}]
set views  $::env(HANDOFF_VIEWS)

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
proc examples {names} {
  return [expr {[llength $names] ? " ([join [lrange [lsort $names] 0 2] {, }])" : ""}]
}
proc finish {} {
  puts "$::checks rules, $::failures broken"
  exit [expr {$::failures == 0 && $::checks > 0 ? 0 : 1}]
}

# Names found in a view against those expected, each exactly once
proc same_names {what found expected} {
  set seen [dict create]
  set repeated {}
  foreach name $found {
    if {[dict exists $seen $name]} {
      lappend repeated $name
    }
    dict set seen $name 1
  }
  set missing {}
  foreach name $expected {
    if {![dict exists $seen $name]} {
      lappend missing $name
    }
  }
  set expected_set [dict create]
  foreach name $expected {
    dict set expected_set $name 1
  }
  set extra {}
  foreach name [dict keys $seen] {
    if {![dict exists $expected_set $name]} {
      lappend extra $name
    }
  }
  rule [expr {[llength $found] > 0 && [llength $missing] == 0 && [llength $extra] == 0 && [llength $repeated] == 0}] \
    "$what: [llength $found] names, [llength $missing] of the DEF's missing[examples $missing],\
     [llength $extra] not in the DEF[examples $extra], [llength $repeated] repeated[examples $repeated]"
}

proc read_text {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  return $text
}

# Presence and size
set present [dict create]
foreach view $views {
  set ok [expr {[file isfile $view] && [file size $view] > 0}]
  rule $ok [format "%12s bytes  %s" [expr {[file isfile $view] ? [file size $view] : "missing"}] $view]
  if {$ok} {
    dict set present $view 1
  }
}
proc views_like {pattern} {
  return [lsearch -all -inline -glob [dict keys $::present] $pattern]
}

# Pins of the DEF
if {![file readable $def]} {
  rule 0 "$def can be read"
  finish
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set all_pins {}
set signal_pins {}
set directions [dict create]
set centres [dict create]
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  lappend all_pins $name
  dict set directions $name [string tolower [$bterm getIoType]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signal_pins $name
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set centres $name [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
                                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
    }
  }
}
set routed_nets 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
puts "DEF: [llength $all_pins] pins, [llength $signal_pins] of them signals, $signal_nets signal nets, $routed_nets with wires"

# Directions of a view's pins against the DEF's, as pairs of name and direction
proc same_directions {what pairs} {
  set wrong {}
  foreach {name direction} $pairs {
    if {[dict exists $::directions $name] && [dict get $::directions $name] ne $direction} {
      lappend wrong $name
    }
  }
  rule [expr {[llength $wrong] == 0}] "$what: [llength $wrong] pins with another direction than in the DEF[examples $wrong]"
}

# Bits of a bus, as name[index]
proc bits {name from to} {
  set step [expr {$from <= $to ? 1 : -1}]
  set names {}
  for {set index $from} {$index != $to + $step} {incr index $step} {
    lappend names "$name\[$index\]"
  }
  return $names
}

# Abstract: outline and pins, supplies included
foreach lef [views_like *.lef] {
  set text [read_text $lef]
  rule [regexp -line "^MACRO $design\$" $text] "[file tail $lef]: macro $design"
  set width  [expr {double([$die dx]) / $scale}]
  set height [expr {double([$die dy]) / $scale}]
  set size_ok [expr {[regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> lef_width lef_height]
                     && abs($lef_width - $width) < 0.001 && abs($lef_height - $height) < 0.001}]
  rule $size_ok "[file tail $lef]: size [expr {[info exists lef_width] ? "$lef_width by $lef_height" : "not found"}], die $width by $height um"
  set names {}
  set pairs {}
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
      lappend names $name
    } elseif {$name ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
      lappend pairs $name [string tolower $direction]
      set name ""
    }
  }
  same_names "[file tail $lef]: pins" $names $all_pins
  same_directions "[file tail $lef]" $pairs
}

# Netlist: ports of the top module, read up to its first other declaration
foreach netlist [views_like *.v] {
  set stream [open $netlist]
  set in_top 0
  set names {}
  set pairs {}
  while {[gets $stream line] >= 0} {
    if {!$in_top} {
      set in_top [regexp "^\\s*module\\s+$design\\M" $line]
      continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(-?\d+):(-?\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction from to name]} {
      set ports [expr {$from eq "" ? [list $name] : [bits $name $from $to]}]
      foreach port $ports {
        lappend names $port
        lappend pairs $port $direction
      }
    } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $stream
  rule $in_top "[file tail $netlist]: module $design"
  same_names "[file tail $netlist]: top ports" $names $signal_pins
  same_directions "[file tail $netlist]" $pairs
}

# Timing models: the cell's pins, bits of a bus each with a pin group of
# their own, and the supplies
foreach liberty [views_like *.lib] {
  set stream [open $liberty]
  set in_cell 0
  set names {}
  set pairs {}
  set name ""
  while {[gets $stream line] >= 0} {
    if {!$in_cell} {
      set in_cell [regexp "^\\s*cell\\s*\\(\\s*\"?$design\"?\\s*\\)" $line]
      continue
    }
    if {[regexp {^\s*(pin|pg_pin)\s*\(\s*"?([^)"\s]+)"?\s*\)} $line -> kind name]} {
      lappend names $name
    } elseif {$name ne "" && [regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
      lappend pairs $name $direction
      set name ""
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set name ""
    }
  }
  close $stream
  rule $in_cell "[file tail $liberty]: cell $design"
  same_names "[file tail $liberty]: pins" $names $all_pins
  same_directions "[file tail $liberty]" $pairs
}

# Parasitics: design name, ports and a net for each routed net of the DEF
foreach spef [views_like *.spef] {
  set stream [open $spef]
  set section ""
  set spef_design ""
  set name_map [dict create]
  set names {}
  set pairs {}
  set nets 0
  set spef_directions {I input O output B inout}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> spef_design]} {
      continue
    }
    if {[regexp {^\*(NAME_MAP|PORTS)\s*$} $line -> section]} {
      continue
    }
    if {[string match {\*D_NET *} $line]} {
      set section D_NET
      incr nets
      continue
    }
    if {$section eq "NAME_MAP" && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
      dict set name_map $index $name
    } elseif {$section eq "PORTS" && [regexp {^(\S+)\s+([IOB])} $line -> name direction]} {
      if {[regexp {^\*(\d+)$} $name -> index] && [dict exists $name_map $index]} {
        set name [dict get $name_map $index]
      }
      set name [string map {\\ {}} $name]
      lappend names $name
      lappend pairs $name [dict get $spef_directions $direction]
    }
  }
  close $stream
  rule [expr {$spef_design eq $design}] "[file tail $spef]: design \"$spef_design\""
  same_names "[file tail $spef]: ports" $names $signal_pins
  same_directions "[file tail $spef]" $pairs
  rule [expr {$nets >= $routed_nets && $nets <= $signal_nets}] \
    "[file tail $spef]: $nets nets, at least the DEF's $routed_nets routed and at most its $signal_nets signal nets"
}

# Pin order: every signal pin once, at the DEF's place
foreach order [views_like *_pin_order.csv] {
  set names {}
  set misplaced {}
  set unparsed {}
  foreach line [split [read_text $order] \n] {
    if {$line eq "" || [string match #* $line] || [string match edge,* $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 7 || [lindex $fields 0] ni {west north east south}} {
      lappend unparsed $line
      continue
    }
    lassign $fields edge position name direction layer x y
    lappend names $name
    if {![dict exists $centres $name]} {
      continue
    }
    lassign [dict get $centres $name] def_x def_y
    if {abs($x - $def_x) > 0.001 || abs($y - $def_y) > 0.001} {
      lappend misplaced $name
    }
  }
  rule [expr {[llength $unparsed] == 0}] "[file tail $order]: every line parses ([llength $unparsed] not[examples $unparsed])"
  same_names "[file tail $order]: pins" $names $signal_pins
  rule [expr {[llength $misplaced] == 0}] "[file tail $order]: [llength $misplaced] pins away from their place in the DEF[examples $misplaced]"
}

# Constraints of each mode: the design, its clocks and only ports of the DEF
foreach sdc [views_like *.sdc] {
  set text [read_text $sdc]
  rule [regexp -line "^current_design $design\$" $text] "[file tail $sdc]: current_design $design"
  set clocks [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]} $text]
  set clock_ports {}
  foreach {match port} $clocks {
    lappend clock_ports $port
  }
  rule [expr {[llength $clock_ports] > 0}] "[file tail $sdc]: clocks on the ports [join $clock_ports {, }]"
  set unknown {}
  foreach {match list} [regexp -all -inline {get_ports\s+\{([^\}]*)\}} $text] {
    foreach name $list {
      if {![dict exists $directions $name]} {
        lappend unknown $name
      }
    }
  }
  rule [expr {[llength $unknown] == 0}] "[file tail $sdc]: [llength $unknown] ports that the DEF lacks[examples $unknown]"
}

# Layout: one top cell, named after the design, with the die's outline
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set top_cells {import sys, klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(cell.name, box.left, box.bottom, box.right, box.top)}
foreach gds [views_like *.gds] {
  if {[catch {exec $python -c $top_cells $gds} tops]} {
    rule 0 "[file tail $gds]: read by KLayout ([lindex [split $tops \n] end])"
    continue
  }
  set die_box [lmap corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($corner) / $scale}}]
  set outline_ok [expr {[llength [split $tops \n]] == 1 && [lindex $tops 0] eq $design}]
  foreach found [lrange $tops 1 end] expected $die_box {
    if {![string is double -strict $found] || abs($found - $expected) > 0.001} {
      set outline_ok 0
    }
  }
  rule $outline_ok "[file tail $gds]: top cells [join [split $tops \n] {; }], die [join $die_box { }] um"
}

finish
