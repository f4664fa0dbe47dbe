source [file join [file dirname [info script]] setup.tcl]

load_stage 3_place

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The SRAMs' clock pins leave the tree builder's sinks. Left on, it puts
# them on a macro tree of their own that arrives far from the flops' tree,
# and hold repair then pays for the difference. They join the register
# tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $inst $pin [$iterm getNet]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $macro_clocks]"

# Clock gates: the RTL's wrapper instantiates the smallest gate, which
# drove an engine's subtree with a 236 ps edge and 121 ps of delay at SS.
# Each gate takes the stronger SLVT gate before the tree is built, so that
# the tree builder balances the gated branches with their final delay.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
detailed_placement
puts "clock gates resized to $clock_gate_cell: $gates"

# Trees for clk, pclk and tck, with the wires estimated on M5 where the
# tree runs
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
flow_hook after_cts

# Each SRAM gets a clock buffer of its own beside its clock pins, fed from
# the net that feeds the nearest leaf buffer of its old clock net. Its pins
# then see the arrival of the registers around them with a sharp edge,
# where a leaf net of registers gave them a slow one and 150 ps more delay.
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^BUF} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set drives_registers 0
        foreach load [$output getITerms] {
          if {[[[$load getInst] getMaster] isSequential]} {
            set drives_registers 1
            break
          }
        }
        if {$drives_registers} {
          lappend leaves $inst
        } else {
          lappend pending $output
        }
      }
    }
  }
  return $leaves
}

set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers 0
foreach inst [lsort -unique [lmap entry $macro_clocks {lindex $entry 0}]] {
  set pins [lsearch -all -inline -index 0 -exact $macro_clocks $inst]
  lassign [lindex $pins 0] - first_pin net
  set pin_box [[$inst findITerm $first_pin] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set feed $net
  set best_distance -1
  foreach leaf [leaf_buffers $net] {
    set box [$leaf getBBox]
    set d [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best_distance < 0 || $d < $best_distance} {
      set feed [[$leaf findITerm A] getNet]
      set best_distance $d
    }
  }

  # One level above the leaves, since the macro's buffer drives the heavy
  # clock pins more slowly than a leaf drives its registers, and a bank
  # clocked after the registers that capture its read data loses that time
  set parent ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  # Never the clock port's own net: a buffer hung there loads the port with
  # the wire to a distant macro, which slowed the edge of the whole tree
  if {$parent ne "" && $parent ne "NULL" && [llength [$parent getBTerms]] == 0} {
    set feed $parent
  }

  set name "clkbuf_macro_$macro_buffers"
  set buffer [odb::dbInst_create $block $macro_clock_master $name]
  set buffered [odb::dbNet_create $block "${name}_clk"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffered
  foreach entry $pins {
    [$inst findITerm [lindex $entry 1]] connect $buffered
  }

  # Beside the pin, outside the macro's halo; legal placement moves it onto a row
  set macro_box [$inst getBBox]
  set offset [dbu [expr {$macro_halo + 0.5}]]
  if {$x <= ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - $offset - [$macro_clock_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  incr macro_buffers
}
detailed_placement
puts "SRAM clock buffers: $macro_buffers"

# Port registers. Sign-off counts the stream ports' budgets from the mean
# clock arrival of all registers, and holds the registers on port paths
# within 5% of the period of that mean. Most registers sit behind a clock
# gate and the port registers behind none, so they arrive about 30 ps early
# at SS. Each leaf net gets one more buffer in front of its port registers.
proc port_registers {prefixes} {
  set registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    set matched [lsearch [lmap prefix $prefixes {string match $prefix* $name}] 1]
    if {$net eq "NULL" || $matched < 0} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
      set pending [lassign $pending current]
      if {[dict exists $seen [$current getName]]} {
        continue
      }
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {![string match ICG* [$master getName]]} {
            dict set registers [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [$other getSigType] ne "SIGNAL"} {
            continue
          }
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return [dict values $registers]
}

set leaf_pins [dict create]
foreach inst [port_registers $port_register_prefixes] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  dict lappend leaf_pins [[$clock_pin getNet] getName] "[$inst getName]/CLK"
}
set port_buffers 0
dict for {net pins} $leaf_pins {
  insert_buffer -buffer_cell $port_clock_buffer -load_pins [get_pins $pins] \
    -buffer_name clkbuf_port_$port_buffers -net_name clkbuf_port_${port_buffers}_clk
  incr port_buffers
}
detailed_placement
puts "port registers: [llength [concat {*}[dict values $leaf_pins]]] on $port_buffers leaf nets, each behind a $port_clock_buffer"

# Port budgets now count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair on the tree, then hold with a margin for the routed wires
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts

# Reports
set report [open $report_dir/4_cts.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
}
note "cells            [llength [get_cells *]]"
note "setup WNS slow   [format %.1f [worst_slack -max -corner slow]] ps"
note "setup TNS slow   [format %.1f [total_negative_slack -max -corner slow]] ps"
note "hold WNS fast    [format %.1f [worst_slack -min -corner fast]] ps"
note "hold WNS slow    [format %.1f [worst_slack -min -corner slow]] ps"
close $report
report_clock_skew > $report_dir/4_cts_skew.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -format end > $report_dir/4_cts_setup.rpt
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 3 -fields {slew cap fanout} >> $report_dir/4_cts_setup.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 -format end > $report_dir/4_cts_hold.rpt
report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 3 >> $report_dir/4_cts_hold.rpt
