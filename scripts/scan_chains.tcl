# Scan chain rules on a placed or routed DEF, and the chain description for
# the test controller. Exits with 1 on any broken rule.

set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(BUILD_DIR)/3_place.def"}]
set description_file [expr {[info exists ::env(CHAIN_DESCRIPTION)] ? $::env(CHAIN_DESCRIPTION) : "$::env(BUILD_DIR)/scan_chains.json"}]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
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
proc detail {text} {
  puts "      $text"
}

# Netlist names, without the DEF's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc master_of {inst} {
  return [[$inst getMaster] getName]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc is_buffer {master} {
  return [regexp {^(BUF|HB)} $master]
}
proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} $master]
}

# Clock of a register pin: back through buffers, inverters and clock gates
# to a port. Returns the port and the number of inversions.
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set from [driver $net]
    if {$from eq ""} {
      return {}
    }
    set inst [$from getInst]
    set master [master_of $inst]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master] || [is_inverter $master]} {
      if {[is_inverter $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}
proc domain_of {inst} {
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {[llength $source] == 0} {
    return [list none 0]
  }
  return $source
}

# Scan loads of a net, through buffers and inverters: SI of a scan flop, D
# of a lockup latch or a scan output. Each comes with its inversions.
proc scan_sinks {net} {
  set found {}
  set stack [list [list $net 0 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net inversions depth
    set stack [lrange $stack 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [master_of $inst]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {([is_buffer $master] || [is_inverter $master]) && $depth < 32} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend stack [list $next [expr {$inversions + [is_inverter $master]}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Register census. The TAP's flops and the reset synchronizers' stages are
# DFFASRHQNx1, which has no scan twin, and stay out of the chains. A scan
# flop may be left out only by a line here, with its reason.
set excluded [dict create]
set unscanned_reasons {
  {u_tap.*}                "TAP, clocked by tck and cleared by trst_n"
  {u_*_reset.sync_stage*}  "reset synchronizer stage, cleared by its pin and bypassed in test_mode"
}
set scan_flops {}
set latches {}
set unscanned [dict create]
set strangers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[string match DLL* [$master getName]]} {
    lappend latches $inst
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    set reason ""
    foreach {pattern text} $unscanned_reasons {
      if {[string match $pattern [plain $name]]} {
        set reason $text
        break
      }
    }
    if {$reason eq ""} {
      lappend strangers $inst
    } else {
      dict incr unscanned $reason
    }
  }
}

# Ports
set chain_count 32
set inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set outputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out\[*\]}]]
rule [expr {$inputs == $chain_count && $outputs == $chain_count}] \
  "$chain_count scan inputs and outputs ($inputs in, $outputs out)"

# Trace each chain from its input port
set member_of [dict create]
set chains {}
set domains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set cells {}
  set lockups {}
  set flops 0
  set parity 0
  set end ""
  set out_parity ""
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    set end "no net on scan_in\[$chain\]"
    set net NULL
  } else {
    set net [$input getNet]
  }
  set previous "scan_in\[$chain\]"
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      set end "open after $previous"
      break
    }
    if {[llength $sinks] > 1} {
      set names [lmap sink $sinks {expr {[lindex $sink 0] eq "port" ? [[lindex $sink 1] getName] : [plain [[lindex $sink 1] getName]]}}]
      set end "forks after $previous into [join [lrange $names 0 3] {, }]"
      break
    }
    lassign [lindex $sinks 0] kind object inversions
    set parity [expr {($parity + $inversions) % 2}]
    if {$kind eq "port"} {
      set out_parity $parity
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set end "reaches [$object getName]"
      }
      break
    }
    set name [plain [$object getName]]
    if {[dict exists $member_of $name]} {
      set end "runs into $name of chain [dict get $member_of $name]"
      break
    }
    dict set member_of $name $chain
    if {![dict exists $domains $name]} {
      dict set domains $name [domain_of $object]
    }
    lassign [dict get $domains $name] domain clock_inversions
    if {$kind eq "latch"} {
      lappend lockups [list $flops $name $domain]
      lappend cells [list $name lockup $domain $parity]
      set net [[$object findITerm Q] getNet]
    } else {
      incr flops
      lappend cells [list $name flop $domain $parity]
      set net [[$object findITerm QN] getNet]
      set parity [expr {1 - $parity}]
    }
    set previous $name
    if {$net eq "NULL"} {
      set end "open after $name"
    }
  }
  lappend chains [dict create index $chain cells $cells lockups $lockups flops $flops end $end parity $out_parity]
}

foreach entry $chains {
  dict with entry {
    set text "scan_in\[$index\] reaches scan_out\[$index\] through $flops flops and [llength $lockups] lockup latches"
    if {$end ne ""} {
      set text "scan_in\[$index\] $end ($flops flops traced)"
    }
    rule [expr {$end eq "" && $flops > 0}] $text
  }
}

# Every scan flop in exactly one chain
set missing {}
foreach inst $scan_flops {
  set name [plain [$inst getName]]
  if {![dict exists $member_of $name] && ![dict exists $excluded $name]} {
    lappend missing $name
  }
}
foreach name [lrange $missing 0 4] {
  detail "$name is in no chain"
}
rule [expr {[llength $scan_flops] > 0 && [llength $missing] == 0}] \
  "every scan flop in exactly one chain ([expr {[llength $scan_flops] - [llength $missing]}] of [llength $scan_flops], [dict size $excluded] excluded)"
dict for {name reason} $excluded {
  detail "excluded: $name, $reason"
}
foreach inst [lrange $strangers 0 4] {
  detail "[plain [$inst getName]] ([master_of $inst]) is a register outside the chains"
}
set kept 0
dict for {reason count} $unscanned {
  detail "outside the chains: $count, $reason"
  incr kept $count
}
rule [expr {[llength $strangers] == 0}] \
  "every other register is the TAP's or a reset synchronizer's ($kept, [llength $strangers] others)"

# Lengths within 1%
set lengths [lsort -integer [lmap entry $chains {dict get $entry flops}]]
set shortest [lindex $lengths 0]
set longest [lindex $lengths end]
rule [expr {$shortest > 0 && $longest <= 1.01 * $shortest}] "chain lengths $shortest to $longest, within 1%"

# Clocks: rising edge of clk or pclk for every flop, and a lockup latch on
# the launching flop's clock wherever the chain changes clock, nowhere else
set off_clock 0
set changes 0
set placed_right 0
set misplaced 0
set in_chains 0
foreach entry $chains {
  set previous_domain ""
  set pending ""
  set position 0
  foreach cell [dict get $entry cells] {
    lassign $cell name kind domain
    lassign [dict get $domains $name] source inversions
    if {$kind eq "lockup"} {
      incr in_chains
      if {$pending ne "" || $previous_domain eq ""} {
        incr misplaced
        detail "$name stands at flop $position of chain [dict get $entry index], where no clock changes"
      }
      set pending $domain
      continue
    }
    incr position
    if {$source ni {clk pclk} || $inversions % 2} {
      incr off_clock
      if {$off_clock <= 5} {
        detail "$name is clocked from '$source' with $inversions inversions"
      }
    }
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      incr changes
      if {$pending eq $previous_domain} {
        incr placed_right
      } else {
        detail "chain [dict get $entry index] changes from $previous_domain to $domain before flop $position without a lockup latch on $previous_domain"
      }
    } elseif {$pending ne ""} {
      incr misplaced
      detail "a lockup latch stands before flop $position of chain [dict get $entry index], where the clock stays $domain"
    }
    set pending ""
    set previous_domain $domain
  }
  if {$pending ne ""} {
    incr misplaced
    detail "chain [dict get $entry index] ends on a lockup latch"
  }
}
rule [expr {$off_clock == 0}] "every chain flop takes the rising edge of clk or pclk ($off_clock others)"
rule [expr {$placed_right == $changes}] \
  "a lockup latch on the launching clock at each of the $changes changes between clk and pclk ($placed_right)"
rule [expr {$misplaced == 0 && $in_chains == [llength $latches]}] \
  "no lockup latch elsewhere ($in_chains in the chains, [llength $latches] in the block, $misplaced misplaced)"

# A synchronizer's first stage can go metastable in function, so no chain
# ends on it, and it feeds no lockup latch, which would be a second load
# besides its second stage
set ends_on_sync 0
set sync_before_lockup 0
foreach entry $chains {
  set last [lindex [dict get $entry cells] end]
  if {[llength $last] && [regexp {\.stage1(?![0-9A-Za-z_])} [lindex $last 0]]} {
    incr ends_on_sync
    detail "chain [dict get $entry index] ends on [lindex $last 0]"
  }
  set previous ""
  foreach cell [dict get $entry cells] {
    if {[lindex $cell 1] eq "lockup" && [llength $previous] && [regexp {\.stage1(?![0-9A-Za-z_])} [lindex $previous 0]]} {
      incr sync_before_lockup
      detail "[lindex $previous 0] feeds [lindex $cell 0] in chain [dict get $entry index]"
    }
    set previous $cell
  }
}
rule [expr {$ends_on_sync == 0}] "no chain ends on a synchronizer's first stage ($ends_on_sync)"
rule [expr {$sync_before_lockup == 0}] "no synchronizer's first stage feeds a lockup latch ($sync_before_lockup)"

# The scan outputs are timed against clk in every mode, so a chain that ends
# on a pclk flop makes a pclk to clk crossing at its port
set ends_off_clk 0
foreach entry $chains {
  set last [lindex [dict get $entry cells] end]
  if {[llength $last] && [lindex [dict get $domains [lindex $last 0]] 0] ne "clk"} {
    incr ends_off_clk
    detail "chain [dict get $entry index] ends on [lindex $last 0], clocked from [lindex [dict get $domains [lindex $last 0]] 0]"
  }
}
rule [expr {$ends_off_clk == 0}] "every chain ends on a clk flop ($ends_off_clk others)"

# Scan enable: every SE pin reaches the port through buffers (an even number
# of inverters counts as one), and the tree built from it keeps each net to
# 64 pins. 64 SE pins are 65 fF, and with some 10 fF of wire a BUFx4 then
# stays at about 270 ps, under the 320 ps transition limit at the slow corner.
set enable_limit 64
set scan_enable [$block findBTerm scan_en]
set enable_net [expr {$scan_enable eq "NULL" ? "NULL" : [$scan_enable getNet]}]
set fed [dict create]
proc enable_path {net} {
  set inversions 0
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[dict exists $::fed $net]} {
      set result [dict get $::fed $net]
      break
    }
    if {$net eq $::enable_net} {
      set result 0
      break
    }
    set from [driver $net]
    if {$from eq ""} {
      set result -1
      break
    }
    set master [master_of [$from getInst]]
    if {![is_buffer $master] && ![is_inverter $master]} {
      set result -1
      break
    }
    incr inversions [is_inverter $master]
    set net [[[$from getInst] findITerm A] getNet]
  }
  if {![info exists result]} {
    set result -1
  }
  set total [expr {$result < 0 ? -1 : ($result + $inversions) % 2}]
  dict set ::fed $start $total
  return $total
}
set se_pins 0
set se_bad 0
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {![string match SDFH* $master] && ![string match ICG* $master]} {
    continue
  }
  incr se_pins
  set net [[$inst findITerm SE] getNet]
  if {$enable_net eq "NULL" || $net eq "NULL" || [enable_path $net] != 0} {
    incr se_bad
    if {$se_bad <= 5} {
      detail "SE of [plain [$inst getName]] does not reach scan_en through buffers"
    }
  }
}
rule [expr {$se_pins > 0 && $se_bad == 0}] "every SE pin of the scan flops and clock gates reaches scan_en through buffers ($se_pins pins, $se_bad not)"

set tree_nets 0
set widest 0
set over 0
set other_loads [dict create]
set queue [expr {$enable_net eq "NULL" ? {} : [list $enable_net]}]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  incr tree_nets
  set pins 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr pins
    set inst [$iterm getInst]
    set master [master_of $inst]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $master] || [is_inverter $master]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend queue $next
      }
    } elseif {$pin ne "SE"} {
      dict incr other_loads "[regsub {_ASAP7_75t_.*} $master {}] $pin"
    }
  }
  set widest [expr {max($widest, $pins)}]
  if {$pins > $enable_limit} {
    incr over
  }
}
dict for {load count} $other_loads {
  detail "scan_en also drives $count $load"
}
rule [expr {$tree_nets > 1 && $over == 0}] \
  "scan_en drives its loads through a tree of $tree_nets nets, none with more than $enable_limit pins (widest $widest)"

# RTL sources, for the BIST facts that the netlist does not name
proc rtl_module {module} {
  set files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [glob -nocomplain rtl/*.sv]}]
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp "\\mmodule\\s+$module\\M" $text]} {
      return $text
    }
  }
  return ""
}
proc declared_width {text name} {
  if {[regexp "logic\\s*\\\[(\\d+):(\\d+)\\\]\\s*$name\\s*\[;,\]" $text -> high low]} {
    return [expr {abs($high - $low) + 1}]
  }
  if {[regexp "logic\\s+$name\\s*\[;,\]" $text]} {
    return 1
  }
  return 0
}

# Fields of an assigned concatenation, least significant first: name, low
# bit and width. A literal counts by its size, an expression by its first name.
proc concat_fields {text target} {
  if {![regexp "assign\\s+$target\\s*=\\s*\\{(\[^;\]*)\\};" $text -> body]} {
    return {}
  }
  set fields {}
  set low 0
  foreach part [lreverse [split $body ,]] {
    set part [string trim $part]
    if {[regexp {^(\d+)'[bdh][0-9a-fA-F_]+$} $part -> width]} {
      set name zero
    } elseif {[regexp {^\d+'\(} $part]} {
      return {}
    } else {
      regexp {[A-Za-z_][A-Za-z0-9_]*} $part name
      set width [declared_width $text $name]
    }
    if {$width == 0} {
      return {}
    }
    lappend fields [list $name $low $width]
    incr low $width
  }
  return $fields
}
proc field_bits {low width} {
  return [expr {$width == 1 ? "$low" : "[expr {$low + $width - 1}]:$low"}]
}

# TAP: instruction codes and data register lengths
set tap_rtl [rtl_module cabac_tap]
set mbist_rtl [rtl_module cabac_mbist]
set csr_rtl [rtl_module cabac_csr]
set instruction_length [declared_width $tap_rtl instruction_shift]
set data_length [declared_width $tap_rtl data_shift]
set instructions [dict create]
foreach {-> name code} [regexp -all -inline {localparam\s+logic\s*\[\d+:0\]\s*INSTR_([A-Z]+)\s*=\s*\d+'b([01]+)} $tap_rtl] {
  dict set instructions $name $code
}
regexp {assign\s+wide_selected\s*=([^;]*);} $tap_rtl -> wide_text
set wide [regexp -all -inline {INSTR_([A-Z]+)} [expr {[info exists wide_text] ? $wide_text : ""}]]
set idcode ""
if {[regexp {IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)} $tap_rtl -> value]} {
  set idcode "0x[string toupper [string map {_ {}} $value]]"
}
set captured_ir ""
regexp {CAPTURE_IR\)\s*begin\s*instruction_shift\s*<=\s*\d+'b([01]+)} $tap_rtl -> captured_ir
set lsb_first [regexp {tdo\s*<=\s*wide_selected\s*\?\s*data_shift\[0\]} $tap_rtl]
set result_fields [concat_fields $tap_rtl result_word]
rule [expr {$instruction_length > 0 && $data_length > 0 && [dict exists $instructions BIST]
            && [dict exists $instructions RESULT] && [dict exists $instructions IDCODE] && [llength $wide] > 0
            && $idcode ne "" && $captured_ir ne "" && $lsb_first && [llength $result_fields] > 0}] \
  "TAP codes and register lengths read from the RTL (IR $instruction_length bits, [dict size $instructions] instructions, data register $data_length bits)"

# Register access to start the BIST, and its status bit
set control_address ""
if {[regexp {ADDR_CONTROL\s*=\s*\d+'h([0-9A-Fa-f]+)} $csr_rtl -> word]} {
  set control_address [format 0x%03X [expr {4 * "0x$word"}]]
}
set allow_bit ""
regexp {send_allow\s*<=\s*word_address\s*==\s*ADDR_CONTROL\s*\?\s*apb_pwdata\[(\d+)\]} $csr_rtl -> allow_bit
set status_address ""
if {[regexp {ADDR_STATUS\s*=\s*\d+'h([0-9A-Fa-f]+)} $csr_rtl -> word]} {
  set status_address [format 0x%03X [expr {4 * "0x$word"}]]
}
set active_bit ""
if {[regexp {ADDR_STATUS:\s*read_value\s*=\s*\{([^;]*)\};} $csr_rtl -> body]} {
  set status_fields [concat_fields "$csr_rtl\nassign status_word = {$body};" status_word]
  foreach field $status_fields {
    if {[lindex $field 0] eq "active_copy"} {
      set active_bit [lindex $field 1]
    }
  }
}
rule [expr {$control_address ne "" && $allow_bit ne "" && $status_address ne "" && $active_bit ne ""}] \
  "BIST_ALLOW and BIST_ACTIVE read from the RTL (CONTROL $control_address bit $allow_bit, STATUS $status_address bit $active_bit)"

# March length: every element's operations at every address
set words 0
if {[regexp {output\s+logic\s*\[(\d+):0\]\s*bist_addr} $mbist_rtl -> high]} {
  set words [expr {1 << ($high + 1)}]
}
set elements {}
if {[regexp {March C- elements:([^\n]*(\n\s*//[^\n]*)*)} $mbist_rtl -> list_text]} {
  set elements [regexp -all -inline {(?:up|down)\([rw01,]+\)} $list_text]
}
set operations 0
foreach element $elements {
  incr operations [llength [split [regsub {^.*\((.*)\)$} $element {\1}] ,]]
}
set march_cycles [expr {$words * $operations}]
rule [expr {$words > 0 && [llength $elements] == 6}] \
  "March C- read from the RTL ([llength $elements] elements, $operations operations a word, $words words, $march_cycles clk cycles)"

# Fail flag order: each wrapper's fail flop is traced forward through logic
# and the BIST controller's held fail map to the TAP's result register, so the
# order is the netlist's own
proc fail_flops {wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [plain [$inst getName]]
    if {[string first "$wrapper.bist_fail" $name] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  return $found
}
proc result_flag_of {flop} {
  set seen [dict create]
  set queue [list [list [output_net $flop] 0]]
  set hits {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || $depth > 8} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      if {[regexp {^u_tap\.result_fail\[(\d+)\]} $name -> index]} {
        lappend hits $index
      } elseif {[regexp {^u_mbist\.held_fail\[\d+\]} $name] && [[$iterm getMTerm] getName] eq "D"} {
        lappend queue [list [output_net $inst] [expr {$depth + 1}]]
      } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend queue [list [output_net $inst] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique -integer $hits]
}
set fail_offset -1
foreach field $result_fields {
  if {[lindex $field 0] eq "result_field" && [regexp {assign\s+result_field\s*=\s*\d+'\(result_fail\)} $tap_rtl]} {
    set fail_offset [lindex $field 1]
  }
}
set macro_bits {}
set unmapped 0
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain [$inst getName]]
  set wrapper [regsub {\.u_macro$} $name {}]
  set flops [fail_flops $wrapper]
  set index [expr {[llength $flops] == 1 ? [result_flag_of [lindex $flops 0]] : {}}]
  if {[llength $index] != 1 || $fail_offset < 0} {
    incr unmapped
    detail "$name: fail flop [llength $flops] found, reaches result flags {$index}"
    continue
  }
  lappend macro_bits [list $name $master [expr {$fail_offset + $index}]]
}
set bits [lsort -unique [lmap macro $macro_bits {lindex $macro 2}]]
rule [expr {[llength $macro_bits] > 0 && $unmapped == 0 && [llength $bits] == [llength $macro_bits]}] \
  "[llength $macro_bits] macros, each wrapper's fail flop traced to its own RESULT bit ($unmapped without)"

# Chain description
package require json::write
json::write indented 0
proc quoted {text} {
  return [json::write string $text]
}
proc object {args} {
  return [json::write object {*}$args]
}
proc strings {args} {
  return [json::write array {*}[lmap text $args {json::write string $text}]]
}

set setup [json::write array \
  [object step [quoted "test mode"] \
     drive [object test_mode 1 scan_en 1 clk 0 pclk 0 tck 0 tap_tms 1 rst_n 1 presetn 1 trst_n 0 "other inputs" 0]] \
  [object step [quoted "reset pulse"] drive [object rst_n 0 presetn 0] ns 40 \
     note [quoted "clears the reset synchronizers' first stages, which are outside the chains; the clocks stay low, so every chain flop stays unknown until it is loaded"]] \
  [object step [quoted "release"] drive [object rst_n 1 presetn 1] ns 40 \
     note [quoted "trst_n stays low for the whole test and holds the TAP, whose flops are outside the chains, in reset"]]]
set held [object test_mode 1 rst_n 1 presetn 1 trst_n 0 tck 0 tap_tms 1 "other inputs" 0]
set test_setup [object \
  setup $setup \
  held $held \
  shift [object scan_en 1 test_mode 1 clocks [strings clk pclk] frequency_mhz 100 \
           phase [quoted "clk and pclk rise together"] \
           scan_in [quoted "changes while the clocks are low"] \
           scan_out [quoted "sampled before each rising edge"]] \
  capture [object scan_en 0 test_mode 1 pulses [strings clk pclk] frequency_mhz 100 \
           rule [quoted "one pulse of clk, then one of pclk in a later cycle, never both in one cycle, because the two trees are not balanced to each other"]] \
  in_test_mode [strings \
    "clock gates transparent while scan_en is 1 (test enable SE of each ICG)" \
    "SRAM read data from the bypass register of each wrapper, which takes the write data" \
    "reset synchronizers bypassed, so rst_n and presetn reach their domains directly and must stay high in shift and capture" \
    "BIST request from the TAP held at 0"]]

set instruction_list {}
foreach {name code} $instructions {
  set length [expr {$name in $wide ? $data_length : 1}]
  lappend instruction_list [object name [quoted $name] code [quoted $code] data_length $length]
}
lappend instruction_list [object name [quoted BYPASS] code [quoted [string repeat 1 $instruction_length]] data_length 1 \
  note [quoted "every other code selects the bypass register as well"]]
set field_list {}
foreach field $result_fields {
  lassign $field name low width
  set label [dict get {result_done done result_pass pass result_granted granted zero zero result_field "fail flags"} $name]
  lappend field_list [object bits [quoted [field_bits $low $width]] name [quoted $label]]
}
set sequence [strings \
  "write CONTROL ($control_address) over APB with bit $allow_bit (BIST_ALLOW) set" \
  "load instruction [dict get $instructions BIST] (BIST); the request stays high while it is the instruction" \
  "poll STATUS ($status_address) over APB until bit $active_bit (BIST_ACTIVE) is 1: the core has drained its datapath and granted the macros" \
  "wait at least the March's clk cycles, and some margin, with the instruction unchanged" \
  "load instruction [dict get $instructions RESULT] (RESULT) and shift its $data_length bits out through Capture-DR and Shift-DR, least significant bit first" \
  "done 1 and pass 1 is a pass; done 1 with pass 0 names the failing macros in the fail flags; done 0 means the request fell before the end, which aborts the March, so the BIST must be requested again" \
  "load any other instruction; the core reopens its input and every engine waits for a START"]
set macro_list {}
foreach macro [lsort -integer -index 2 $macro_bits] {
  lassign $macro name master bit
  lappend macro_list [object fail_bit $bit instance [quoted $name] master [quoted $master]]
}
set bist [object \
  instruction_length $instruction_length \
  instruction_capture [quoted $captured_ir] \
  reset_instruction [quoted IDCODE] \
  instructions [json::write array {*}$instruction_list] \
  idcode [quoted $idcode] \
  result [object length $data_length order [quoted "least significant bit first"] fields [json::write array {*}$field_list]] \
  sequence $sequence \
  march [object algorithm [quoted "March C-"] elements [strings {*}$elements] words $words clk_cycles $march_cycles] \
  macros [json::write array {*}$macro_list]]

set out [open $description_file w]
puts $out "\{\"generated\": [quoted "by scripts/scan_chains.tcl from [file tail $def] and the RTL, do not edit"],"
puts $out " \"check\": [quoted [expr {$failures == 0 ? "pass" : "FAIL, $failures rules broken"}]],"
puts $out " \"parity\": \"inversions from scan_in to the cell's data input (SI, or D of a lockup latch), modulo 2; a flop holds the scan_in bit XOR its parity; scan_out shows the bit XOR the chain's parity\","
puts $out " \"lockup\": \"a lockup latch sits after the flop at its position (flops counted from 1 at scan_in) and adds no shift cycle\","
puts $out " \"test_setup\": $test_setup,"
puts $out " \"bist\": $bist,"
puts $out " \"chains\": \["
set chain_lines {}
foreach entry $chains {
  dict with entry {
    set cell_lines {}
    foreach cell $cells {
      lassign $cell name kind domain cell_parity
      lappend cell_lines "    \[[quoted $name], \"$kind\", \"$domain\", $cell_parity\]"
    }
    set positions [lmap lockup $lockups {lindex $lockup 0}]
    set text "  \{\"index\": $index, \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\", \"length\": $flops,"
    append text " \"scan_out_parity\": [expr {$parity eq "" ? "null" : $parity}], \"lockups_after\": \[[join $positions {, }]\],"
    append text " \"complete\": [expr {$end eq "" ? "true" : "false"}],\n   \"cells\": \[\n[join $cell_lines ",\n"]\n   \]\}"
    lappend chain_lines $text
  }
}
puts $out "[join $chain_lines ",\n"]"
puts $out " \],"
puts $out " \"cell_fields\": \[\"instance\", \"kind\", \"clock\", \"parity\"\]"
puts $out "\}"
close $out
puts "chain description: $description_file"

puts "$checks rules, $failures broken"
exit [expr {$failures == 0 && $checks > 0 ? 0 : 1}]
