# Clock arrival at the stream ports' registers against the mean of all clk registers

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

set def  [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(BUILD_DIR)/6_final.def"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(BUILD_DIR)/6_final.spef"}]
set sdc  [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$::env(DESIGN).func.sdc"}]

foreach file [list $def $spef $sdc] {
  if {![file readable $file]} {
    puts "FAIL  $file can't be read"
    exit 1
  }
}

foreach lib [concat $::env(LIB_SLOW) $::env(LIB_MACRO)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Latest arrival of clk's rising edge at a clock pin, with the SDC's late
# derate, as make check-clock reads it. The paths at a pin exist only once
# the arrivals are found, which the latency report sets off.
report_clock_latency > /dev/null

set other_tags {}
proc arrival {pin} {
  set latest ""
  foreach vertex [sta::Pin_vertices $pin] {
    foreach transition {rise fall} {
      set paths [sta::Vertex_path_iterator $vertex $transition max]
      while {[sta::VertexPathIterator_has_next $paths]} {
        set path [sta::VertexPathIterator_next $paths]
        set tag [sta::Path_tag $path]
        if {![regexp {^\d+ \S+ [\^v]max (\S+) ([\^v]) } $tag -> clock edge]} {
          lappend ::other_tags $tag
          continue
        }
        if {$clock ne "clk" || $edge ne "^"} {
          continue
        }
        set delay [expr {[sta::Path_arrival $path] * 1e12}]
        if {$latest eq "" || $delay > $latest} {
          set latest $delay
        }
      }
    }
  }
  return $latest
}

# Every clk register, then those that a stream port reaches through logic
# alone: the first registers after the inputs and the last before the outputs
set registers [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set registers [get_full_name [$pin instance]] $pin
}

set inputs  [get_ports {s_axis_* m_axis_tready}]
set outputs [get_ports {m_axis_* s_axis_tready}]
set outputs [lsearch -all -inline -not -exact $outputs [get_ports m_axis_tready]]
set port_registers [dict create]
foreach pin [sta::get_fanout -from $inputs -flat -endpoints_only -trace_arcs timing] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name input
  }
}
foreach pin [sta::get_fanin -to $outputs -flat -startpoints_only -trace_arcs timing] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [expr {[dict exists $port_registers $name] ? "both" : "output"}]
  }
}

set total 0.0
set missing {}
set arrivals [dict create]
dict for {name pin} $registers {
  set delay [arrival $pin]
  if {$delay eq ""} {
    lappend missing $name
    continue
  }
  dict set arrivals $name $delay
  set total [expr {$total + $delay}]
}
if {[llength $missing] || [llength $other_tags] || [dict size $arrivals] == 0 || [dict size $port_registers] == 0} {
  puts "FAIL  [dict size $arrivals] registers with an arrival, [llength $missing] without, [dict size $port_registers] port registers"
  puts "      [llength $other_tags] path tags not parsed[expr {[llength $other_tags] ? ", such as [lindex $other_tags 0]" : ""}]"
  exit 1
}
set mean [expr {$total / [dict size $arrivals]}]

set counts [dict create input 0 output 0 both 0]
set low ""
set high ""
set farthest ""
set distance -1
dict for {name side} $port_registers {
  dict incr counts $side
  set delay [dict get $arrivals $name]
  if {$low eq "" || $delay < $low} {
    set low $delay
  }
  if {$high eq "" || $delay > $high} {
    set high $delay
  }
  if {abs($delay - $mean) > $distance} {
    set distance [expr {abs($delay - $mean)}]
    set farthest $name
  }
}

puts "clk registers            [dict size $arrivals]"
puts "port registers           [dict size $port_registers] ([dict get $counts input] after the inputs, [dict get $counts output] before the outputs, [dict get $counts both] both)"
puts [format "port register arrival    %.1f to %.1f ps" $low $high]
puts [format "mean of all registers    %.1f ps" $mean]
puts [format "largest distance         %.1f ps, %s" $distance $farthest]
