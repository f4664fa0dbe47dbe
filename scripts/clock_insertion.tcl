# Clock insertion delay at the registers and SRAMs, at every corner, on the
# routed DEF with its extracted parasitics. Exits with 1 on any broken rule.

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root

set def   [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(BUILD_DIR)/6_final.def"}]
set spef  [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$::env(BUILD_DIR)/6_final.spef"}]
set sdc   [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$::env(DESIGN).func.sdc"}]
set limit [expr {[info exists ::env(CHECK_INSERTION_LIMIT_PS)] ? $::env(CHECK_INSERTION_LIMIT_PS) : 380.0}]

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
  return [expr {[llength $names] ? ": [join [lrange $names 0 2] {, }]" : ""}]
}
proc finish {} {
  puts "$::checks rules, $::failures broken"
  exit [expr {$::failures == 0 && $::checks > 0 ? 0 : 1}]
}

foreach file [list $def $spef $sdc] {
  if {![file readable $file]} {
    rule 0 "$file can be read"
    finish
  }
}

# Libraries by corner. The typical list is built as the Makefile builds the
# slow and fast ones, and the macros have one view for all three.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set typical_libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]]
    if {[llength $found] == 0} {
      rule 0 "typical library of $group $vt found in $lib_dir"
      finish
    }
    lappend typical_libs [lindex $found 0]
  }
}
set corners [dict create slow $::env(LIB_SLOW) typical $typical_libs fast $::env(LIB_FAST)]

define_corners {*}[dict keys $corners]
dict for {corner libs} $corners {
  foreach lib [concat $libs $::env(LIB_MACRO)] {
    read_liberty -corner $corner $lib
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $def

foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics: every driver in a clock tree has its whole net extracted. The
# file is read without -name, because named parasitics were seen to stay out
# of the corners' delays. All corners read the same file, so one report does.
set stream [file tempfile report]
close $stream
report_parasitic_annotation -report_unannotated > $report
set stream [open $report]
set text [read $stream]
close $stream
file delete $report
set found [regexp -all -line {^Found [0-9]+ (unannotated|partially unannotated) drivers\.$} $text]
set bare {}
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] == 0 || [llength [get_property $pin clocks]] > 0} {
    lappend bare $name
  }
}
rule [expr {$found == 2 && [llength $bare] == 0}] \
  "clock nets are fully extracted ([llength $bare] drivers not[examples $bare])"

# Sinks: register clock pins, then the SRAMs' clock pins. Clock gates are
# nodes of the tree, and all_registers leaves them out.
set sram_clock_pins {fakeregfile_64x64 {rclk wclk} fakeram_256x64 {clk}}
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] [list $pin register]
}
dict for {macro names} $sram_clock_pins {
  foreach cell [get_cells -quiet * -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in $names} {
        dict set sinks [get_full_name $pin] [list $pin sram]
      }
    }
  }
}
set gates [llength [get_cells -quiet * -filter "ref_name =~ ICG*"]]
puts "sinks: [dict size $sinks] register and SRAM clock pins, $gates clock gates counted as tree nodes"

# Arrivals. Each clock path at a vertex carries a tag that names its
# corner, min or max, clock and clock edge; the latest arrival of the
# clock's rising edge is kept, in either transition at the pin.
foreach corner [dict keys $corners] {
  report_clock_latency -scenes $corner > /dev/null
}

set arrivals [dict create]
set unclocked {}
set unparsed 0
dict for {name entry} $sinks {
  lassign $entry pin kind
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  foreach clock $clocks {
    set clock_name [get_name $clock]
    foreach corner [dict keys $corners] {
      dict set arrivals $clock_name $kind $name $corner {}
    }
  }
  foreach vertex [sta::Pin_vertices $pin] {
    foreach transition {rise fall} {
      set paths [sta::Vertex_path_iterator $vertex $transition max]
      while {[sta::VertexPathIterator_has_next $paths]} {
        set path [sta::VertexPathIterator_next $paths]
        set tag [sta::Path_tag $path]
        if {![regexp {^\d+ (\S+) [\^v]max (\S+) ([\^v]) } $tag -> corner clock_name edge]} {
          if {$unparsed < 5} {
            puts "      unparsed path tag at $name: $tag"
          }
          incr unparsed
          continue
        }
        if {$edge ne "^" || ![dict exists $arrivals $clock_name $kind $name $corner]} {
          continue
        }
        set delay [expr {[sta::Path_arrival $path] * 1e12}]
        set latest [dict get $arrivals $clock_name $kind $name $corner]
        if {$latest eq "" || $delay > $latest} {
          dict set arrivals $clock_name $kind $name $corner $delay
        }
      }
    }
  }
}
rule [expr {$unparsed == 0}] "every clock path tag parses ($unparsed not)"

# Figures by clock, corner and kind of sink. The arrivals carry the SDC's
# late derate, so they stand 5% above the nominal tree delay.
proc summary {pins corner} {
  set count 0
  set total 0.0
  set missing {}
  set low ""
  set high ""
  set latest ""
  dict for {name by_corner} $pins {
    set delay [dict get $by_corner $corner]
    if {$delay eq ""} {
      lappend missing $name
      continue
    }
    incr count
    set total [expr {$total + $delay}]
    if {$low eq "" || $delay < $low} {
      set low $delay
    }
    if {$high eq "" || $delay > $high} {
      set high $delay
      set latest $name
    }
  }
  return [list $count $low [expr {$count ? $total / $count : ""}] $high $latest $missing]
}

proc describe {figures} {
  lassign $figures count low mean high latest
  if {$count == 0} {
    return "no sinks"
  }
  return [format "%5d sinks, min %6.1f, mean %6.1f, max %6.1f ps at %s" $count $low $mean $high $latest]
}

foreach clock {clk pclk tck} {
  if {![dict exists $arrivals $clock]} {
    rule 0 "$clock reaches a register or SRAM"
    continue
  }
  foreach corner [dict keys $corners] {
    set all [dict create]
    foreach kind {register sram} {
      if {[dict exists $arrivals $clock $kind]} {
        set all [dict merge $all [dict get $arrivals $clock $kind]]
      }
    }
    set figures [summary $all $corner]
    lassign $figures count low mean high latest missing
    puts [format "%-5s %-8s all   %s" $clock $corner [describe $figures]]
    if {[dict exists $arrivals $clock sram]} {
      puts [format "%-5s %-8s SRAM  %s" $clock $corner [describe [summary [dict get $arrivals $clock sram] $corner]]]
    }
    rule [expr {[llength $missing] == 0}] \
      "$clock at $corner: every sink has an arrival of the rising edge ([llength $missing] without[examples $missing])"
    if {$clock eq "clk"} {
      rule [expr {$count > 0 && $high <= $limit}] \
        "clk at $corner: latest insertion delay [format %.1f $high] ps, at most $limit ps"
    }
  }
}

set sram_pins [expr {[dict exists $arrivals clk sram] ? [dict size [dict get $arrivals clk sram]] : 0}]
rule [expr {$sram_pins > 0}] "SRAM clock pins on clk ($sram_pins)"
rule [expr {[llength $unclocked] == 0}] \
  "every register and SRAM clock pin is reached by a clock ([llength $unclocked] not[examples $unclocked])"

finish
