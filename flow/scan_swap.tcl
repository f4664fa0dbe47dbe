source [file join [file dirname [info script]] setup.tcl]

load_stage 2_1_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

# Every DFFHQNxN becomes the SDFHxN of its threshold. Both have only QN, so
# each register keeps its polarity. The TAP's flops and the reset
# synchronizers' first stages are DFFASRHQNx1, which has no scan twin and
# stays. SE joins scan_en now; SI stays open until the chains are stitched
# by placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

set swapped [dict create]
set kept    [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master_name -> drive flavor]} {
    if {[[$inst getMaster] isSequential]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  # The twin has two more pins, so the database can't swap the master in
  # place: a new instance takes over the name and the nets
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}.replaced"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped $master_name
}

set report [open $report_dir/2_2_scan.rpt w]
foreach {verdict counts} [list swapped $swapped kept $kept] {
  dict for {master count} $counts {
    set line [format "%-28s %6d %s" $master $count $verdict]
    puts $line
    puts $report $line
  }
}
close $report

save_stage 2_2_scan
