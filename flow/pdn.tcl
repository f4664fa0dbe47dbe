source [file join [file dirname [info script]] setup.tcl]

load_stage 2_2_scan

set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offset of the M8 and M9 straps from the core's edge, to the first
# strap's centre line. The two straps of a pair stand a quarter pitch
# either side of a bump column (M9) or row (M8), so every pad covers the
# same straps of its own net whichever net its bump carries.
set core [$block getCoreArea]
set die  [$block getDieArea]
set bump [lindex [bump_sites [microns [$die dx]] [microns [$die dy]]] 0]
proc strap_offset {layer} {
  set pitch [lindex [dict get $::straps $layer] 1]
  lassign $::bump net bump_x bump_y
  if {$layer eq "M9"} {
    set origin [microns [expr {[$::core xMin] - [$::die xMin]}]]
    set target $bump_x
  } else {
    set origin [microns [expr {[$::core yMin] - [$::die yMin]}]]
    set target $bump_y
  }
  set offset [expr {fmod($target - $pitch / 4.0 - $origin, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

# Core grid: rails on M1 and M2, straps on M5 to M7, and M8 and M9 straps
# that carry power alone. The M8 and M9 straps are as wide as the rules
# allow (2.0 um on both layers), and their pitch divides the bump pitch, so
# that every bump's pad covers two straps of its own net and part of a
# third. With 1.6 um straps every 10 um the cells along the north and
# south edges dropped 3.4% (run r04).
define_pdn_grid -name core -voltage_domains CORE -pins M9
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach layer {M5 M6 M7} {
  lassign [dict get $straps $layer] width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2.0 - $width}]
}
foreach layer {M8 M9} {
  lassign [dict get $straps $layer] width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -offset [strap_offset $layer] -spacing [expr {$pitch / 2.0 - $width}] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches that keep the via arrays of the upper straps within the
# spacing rules of V6 and V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: M5 straps across their M4 supply pins, and twice as many M6 and
# M7 straps as the core has. A macro draws about twenty times the power of
# the logic on the same area, and under the core's straps it had one or two
# M7 straps of each net, so the drop gathered at the macros. The M7 straps
# are half the core's width, so they take the core's share of the tracks,
# because 0.544 um straps on both layers cost 29 ps of setup after routing.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeram_256x64} \
  -orient {R0 MY} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.16 -offset 0.54 -spacing 0.96
foreach layer {M6 M7} {
  lassign [dict get $macro_straps $layer] width pitch offset
  add_pdn_stripe -grid macros -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2.0 - $width}]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

set report [open $report_dir/2_3_pdn.rpt w]
foreach net {VDD VSS} {
  set result [check_power_grid -net $net]
  puts $report "$net connected: $result"
}
close $report

save_stage 2_3_pdn
