source [file join [file dirname [info script]] setup.tcl]

load_stage 3_1_global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $report_dir/3_2_scan_stitch.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
}

# Clock domain of a register: follow its clock pin back through clock
# gates, buffers and inverters to the clock port
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINVDC|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops and their domains. The chains run in the core and the APB
# domains. A synchronizer's first stage can go metastable in function, so
# it may sit anywhere in a chain but at its end, where a tester would read
# it straight from the port.
set scan_domains {clk pclk}
set flops {}
set domain_count [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain ni $scan_domains} {
    error "scan flop [$inst getName] is clocked from '$domain', outside the chains' domains"
  }
  lassign [center $inst] x y
  lappend flops [list $inst $domain $x $y]
  dict incr domain_count $domain
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "no scan flops"
}
dict for {domain count} $domain_count {
  note "scan flops on $domain  $count"
}

# Order by placement: the core is cut into twice as many columns as there
# are chains, and the order runs down one column and up the next. The APB
# flops go in as one group after the core flop nearest their centre, so a
# chain changes clock twice at most.
set chain_count [llength [get_ports scan_in*]]
if {$chain_count != 32 || [llength [get_ports scan_out*]] != $chain_count} {
  error "expected 32 scan inputs and outputs, found $chain_count and [llength [get_ports scan_out*]]"
}
set core [$block getCoreArea]
set column_width [expr {double([$core dx]) / (2 * $chain_count)}]
proc placement_order {flops} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst domain x y
    set column [expr {min(2 * $::chain_count - 1, int(($x - [$::core xMin]) / $::column_width))}]
    set along [expr {$column % 2 == 0 ? -$y : $y}]
    lappend keyed [list $column $along $x $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}
set core_flops [placement_order [lsearch -all -inline -index 1 -exact $flops clk]]
set apb_flops  [placement_order [lsearch -all -inline -index 1 -exact $flops pclk]]
set ordered $core_flops
if {[llength $apb_flops]} {
  set sum_x 0
  set sum_y 0
  foreach flop $apb_flops {
    set sum_x [expr {$sum_x + [lindex $flop 2]}]
    set sum_y [expr {$sum_y + [lindex $flop 3]}]
  }
  set centre_x [expr {$sum_x / [llength $apb_flops]}]
  set centre_y [expr {$sum_y / [llength $apb_flops]}]
  set best 0
  set best_distance -1
  set index 0
  foreach flop $core_flops {
    set d [expr {abs([lindex $flop 2] - $centre_x) + abs([lindex $flop 3] - $centre_y)}]
    if {$best_distance < 0 || $d < $best_distance} {
      set best $index
      set best_distance $d
    }
    incr index
  }
  # The APB flops start a chain where they would otherwise end one, since the
  # scan outputs are timed against clk
  set insert [expr {$best + 1}]
  set boundary 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set next [expr {$boundary + $flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    if {$next > $insert && $next <= $insert + [llength $apb_flops]} {
      set insert [expr {$next == $flop_count ? $boundary : $next}]
      break
    }
    set boundary $next
  }
  set ordered [linsert $core_flops $insert {*}$apb_flops]
}

# A synchronizer's first stage, by its name, which escapes its brackets
proc first_stage {inst} {
  return [regexp {\.stage1(\[|\$)} [string map {\\ {}} [$inst getName]]]
}

# Cut into chains whose lengths differ by one flop at most
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # A synchronizer's first stage never ends a chain or feeds a lockup latch:
  # it trades places with the nearest flop of its clock before it that is
  # not a first stage
  for {set k 0} {$k < [llength $members]} {incr k} {
    set flop [lindex $members $k]
    set next [lindex $members [expr {$k + 1}]]
    if {![first_stage [lindex $flop 0]]} {
      continue
    }
    if {[llength $next] && [lindex $next 1] eq [lindex $flop 1]} {
      continue
    }
    set swap -1
    for {set j [expr {$k - 1}]} {$j >= 0 && [lindex $members $j 1] eq [lindex $flop 1]} {incr j -1} {
      if {![first_stage [lindex $members $j 0]]} {
        set swap $j
        break
      }
    }
    if {$swap < 0} {
      error "no flop of [lindex $flop 1] to trade places with [[lindex $flop 0] getName] in chain $chain"
    }
    set other [lindex $members $swap]
    set members [lreplace $members $swap $swap $flop]
    set members [lreplace $members $k $k $other]
  }
  lappend chains $members
}

# Stitch. SI takes the previous flop's QN, so the bit inverts at each flop.
# Where the chain passes between clk and pclk flops, a lockup latch on the
# launching flop's clock holds the bit for the low half of the shift cycle.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set lockups 0
set description {}
set inverting_stages {}
# Chain N runs from scan_in[N] to scan_out[N], numbered from the west.
set chain 0
foreach members $chains {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  incr chain
  set previous_net [$input getNet]
  set previous_inst ""
  set previous_domain ""
  foreach flop $members {
    lassign $flop inst domain
    if {$previous_inst ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[lrange [center $previous_inst] 0 1]
      $latch setPlacementStatus PLACED
      [$latch findITerm VDD] connect [$block findNet VDD]
      [$latch findITerm VSS] connect [$block findNet VSS]
      $latch setDoNotTouch 1
      set previous_net $latch_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous_net
    }
    set previous_inst $inst
    set previous_domain $domain
  }

  # The output port keeps the buffer that drove its constant, now fed by the last flop
  set driver ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "[$output getName] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous_net
  lappend description [list [$input getName] [$output getName] [llength $members]]
}

# Cells left driving nothing: the constants that the scan outputs had
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        incr loaded
      }
    }
    if {$outputs > 0 && $loaded == 0 && [regexp {^(TIE|BUF)} [$master getName]]} {
      set nets {}
      foreach iterm [$inst getITerms] {
        lappend nets [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
      set changed 1
    }
  }
}

note "chains        $chain_count"
foreach entry $description {
  lassign $entry input output length
  note [format "%-14s %-15s %5d flops" $input $output $length]
}
set lengths [lsort -integer [lmap entry $description {lindex $entry 2}]]
note "lengths       [lindex $lengths 0] to [lindex $lengths end]"
note "lockup latches $lockups"
note "cells removed  $removed"
close $report

# The new latches are legalized with the rest in the next step
save_stage 3_2_scan_stitch
