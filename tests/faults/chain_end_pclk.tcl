# Deliberate test bug: the last flop of chain 0 moves to a pclk clock net, so
# scan_out[0] is driven from a pclk flop. Rewrites the final DEF in place.

set def build/maribo_cabac/6_final.def
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$flow_home/platforms/asap7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeregfile_64x64 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
read_def $def
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port of a register's clock net, back through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set from [driver $net]
    if {$from eq ""} {
      return ""
    }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Last flop of chain 0, back from scan_out[0] through repeaters
set net [[$block findBTerm "scan_out\[0\]"] getNet]
set last ""
for {set depth 0} {$depth < 32 && $last eq ""} {incr depth} {
  set from [driver $net]
  if {$from eq ""} {
    error "scan_out\[0\] has no driving flop"
  }
  set inst [$from getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set last $inst
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set net [[$inst findITerm A] getNet]
  } else {
    error "scan_out\[0\] is driven through $master"
  }
}
set clock_pin [$last findITerm CLK]
if {[clock_port [$clock_pin getNet]] ne "clk"} {
  error "[$last getName] is not on clk before the change"
}

# A pclk leaf net: the clock net of the first scan flop found on pclk
set pclk_net ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set candidate [[$inst findITerm CLK] getNet]
    if {$candidate ne "NULL" && [clock_port $candidate] eq "pclk"} {
      set pclk_net $candidate
      break
    }
  }
}
if {$pclk_net eq ""} {
  error "no scan flop on pclk"
}

$clock_pin disconnect
$clock_pin connect $pclk_net
puts "[$last getName] moved from clk to [$pclk_net getName], which comes from pclk"

write_def $def.fault
file rename -force $def.fault $def
