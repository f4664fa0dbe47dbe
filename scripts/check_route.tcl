# Routing rules on the final layout: every net routed, every supply pin
# joined, no violation left by the router, and no negative slack that
# signoff/pending does not list. Reads a DEF in OpenROAD and exits with 1 on
# any broken rule.

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set def        [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/6_final.def"}]
set drc_report [expr {[info exists ::env(CHECK_DRC)] ? $::env(CHECK_DRC) : "$report_dir/5_3_eco_drc.rpt"}]
set timing     [expr {[info exists ::env(CHECK_TIMING)] ? $::env(CHECK_TIMING) : "$report_dir/6_final.rpt"}]
set pending    [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set failures 0
proc rule {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Signal nets: each with two pins or more has wire
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
rule [expr {$signal_nets > 0 && [llength $unrouted] == 0}] \
  "every one of $signal_nets signal nets is routed ([llength $unrouted] unrouted: [lrange $unrouted 0 4])"

# Supplies: every supply pin of every cell and macro is on VDD or VSS, and
# both nets have special wiring
set open_supply {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend open_supply "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
rule [expr {[llength $open_supply] == 0}] \
  "every supply pin is on its net ([llength $open_supply] open: [lrange $open_supply 0 4])"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  rule [expr {$net ne "NULL" && [llength [$net getSWires]] > 0}] "$name has a grid"
}

# Router violations: the router's report lists one block for each, and an
# empty report means none
if {![file exists $drc_report]} {
  rule 0 "the router's violation report exists ($drc_report)"
} else {
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set violations [regexp -all -line {^\s*violation type:} $text]
  set nonblank [regexp -all -line {\S} $text]
  rule [expr {$nonblank == 0 || $violations > 0}] "the router's violation report reads as a list of violations"
  rule [expr {$violations == 0}] "no violation left by the router ($violations)"
}

# Slack on extracted wires. A miss passes only while signoff/pending lists
# it under route_setup or route_hold.
set listed {}
if {[file exists $pending]} {
  set stream [open $pending]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(route_setup|route_hold)\s} $line -> key]} {
      lappend listed $key
    }
  }
  close $stream
}
if {![file exists $timing]} {
  rule 0 "the final timing report exists ($timing)"
} else {
  set stream [open $timing]
  set text [read $stream]
  close $stream
  foreach {label key} {
    {setup WNS slow} route_setup
    {setup WNS fast} route_setup
    {hold WNS slow}  route_hold
    {hold WNS fast}  route_hold
  } {
    if {![regexp -line "^$label +(-?\[0-9.\]+) ps\$" $text -> slack]} {
      rule 0 "$label is in the final timing report"
      continue
    }
    if {$slack >= 0} {
      rule 1 "$label is $slack ps"
    } elseif {$key in $listed} {
      rule 1 "$label is $slack ps, listed in signoff/pending as $key"
    } else {
      rule 0 "$label is $slack ps and signoff/pending does not list $key"
    }
  }
}

puts "[expr {$failures ? "FAIL" : "PASS"}]: $failures broken"
exit [expr {$failures ? 1 : 0}]
