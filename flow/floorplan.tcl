source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc $::env(FLOW_SDC)
set_wire_values
flow_hook setup

set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $report_dir/2_1_floorplan.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Macros by role. The engine index is the number after "engine" in the
# instance path, the role the wrapper instance's name.
set buffer_macro {}
set engine_macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend buffer_macro $inst
    continue
  }
  if {![regexp {engine[^0-9]*([0-9]+)} $name -> engine]} {
    error "macro $name lies in no engine"
  }
  if {[regexp {bank0|ctx0|context0} $name]} {
    set role context0
  } elseif {[regexp {bank1|ctx1|context1} $name]} {
    set role context1
  } elseif {[regexp {mag} $name]} {
    set role magnitude
  } else {
    error "macro $name has no known role"
  }
  if {[dict exists $engine_macros $engine $role]} {
    error "engine $engine has two $role macros"
  }
  dict set engine_macros $engine $role $inst
}
set engines [lsort -integer [dict keys $engine_macros]]
if {[llength $buffer_macro] != 1} {
  error "expected one substream buffer macro, found [llength $buffer_macro]"
}
set buffer_macro [lindex $buffer_macro 0]
foreach engine $engines {
  if {[dict size [dict get $engine_macros $engine]] != 3} {
    error "engine $engine has [dict size [dict get $engine_macros $engine]] macros, not 3"
  }
}

# Outline. Scan flops replace the plain ones after this step, so the cell
# area counts each DFFHQNxN at the size of its SDFHxN twin. Halos count on
# the three sides of a macro that face the core.
set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area  [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + $macro_halo) - $width * $height}]
    continue
  }
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach library [$db getLibs] {
  if {[set site_master [$library findSite $site]] ne "NULL"} {
    set site_width [microns [$site_master getWidth]]
  }
}
set row_height 0.27
set tap_area [master_area [$db findMaster $tap_cell]]
set used_area [expr {$cell_area + $macro_area + $halo_area}]
set core_area [expr {$used_area / $target_utilization}]

# Taps: one each tap_distance along every row, and one at each row end
set core_width  [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]
set tap_estimate [expr {($core_height / $row_height) * (2 + $core_width / $tap_distance) * $tap_area}]
set used_area [expr {$used_area + $tap_estimate}]
set core_area [expr {$used_area / $target_utilization}]
set core_width  [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]

# Snap to an even number of rows and to whole sites
set rows  [expr {2 * int(ceil($core_height / $row_height / 2))}]
set sites [expr {int(ceil($core_width / $site_width))}]

# A frozen outline stands in for the derived one, which is only reported
if {[info exists frozen_rows]} {
  note "derived      $rows rows of $sites sites, frozen at $frozen_rows rows of $frozen_sites sites"
  set rows  $frozen_rows
  set sites $frozen_sites
}
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

note "cells        [format %9.1f $cell_area] um2, $flop_count flops counted as scan flops"
note "taps         [format %9.1f $tap_estimate] um2 estimated"
note "macros       [format %9.1f $macro_area] um2, [expr {3 * [llength $engines] + 1}] macros"
note "halos        [format %9.1f $halo_area] um2 at $macro_halo um"
note "core area    [format %9.1f $core_area] um2 = [format %.1f $used_area] / $target_utilization"
note "core         [format %.3f $core_width] x [format %.3f $core_height] um, $rows rows of $sites sites"
note "die          [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# Engine macros. An engine stands against the north or south edge as
# context bank 0 (MY), context bank 1 (R0) and the magnitude macro (R0),
# west to east. Both banks' pins face the channel between them, where the
# context store logic sits, and the magnitude macro's pins face the channel
# behind bank 1, where the template logic sits. Engines stand back to back,
# so only halos part them.
set regfile     [$db findMaster fakeregfile_64x64]
set macro_width  [microns [$regfile getWidth]]
set macro_height [microns [$regfile getHeight]]

# Pin channels. The longer row of engines must leave the middle gap free.
# Where the core is too narrow for that at the configured channel, the
# channels narrow to fit, to the site grid, but never below the minimum.
# Rows in a channel then come out shorter than min_row_width.
set row_engines [expr {([llength $engines] + 1) / 2}]
set fitting_channel [expr {(($core_right - $core_left - 2 * $engine_edge_inset - $middle_gap) / $row_engines - 3 * $macro_width - 2 * $macro_halo) / 2}]
set channel [expr {min($pin_channel, floor($fitting_channel / $site_width + 1e-6) * $site_width)}]
if {$channel < $min_pin_channel} {
  error "a row of $row_engines engines leaves [format %.2f $fitting_channel] um pin channels in a core [format %.1f [expr {$core_right - $core_left}]] um wide, under the $min_pin_channel um minimum"
}
set engine_width [expr {3 * $macro_width + 2 * $channel}]
set engine_pitch [expr {$engine_width + 2 * $macro_halo}]
note "pin channels [format %.3f $channel] um, rows of [format %.3f [expr {$channel - 2 * $macro_halo}]] um between the halos"

# Macros stand on the site grid, rounded toward the west so that an
# engine against the east edge stays inside the core
proc site_x {x} {
  return [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
}

# Macro pins stand on M4 tracks. The height is chosen on that grid, below
# the given one for a macro against the north edge and above it otherwise.
set m4_grid [[$block findTrackGrid [[$db getTech] findLayer M4]] getGridY]
set m4_origin [microns [lindex $m4_grid 0]]
set m4_pitch [microns [expr {[lindex $m4_grid 1] - [lindex $m4_grid 0]}]]
proc track_height {master y direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [$mterm getBBox]
      set pin [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
  set steps [expr {($y + $pin - $::m4_origin) / $::m4_pitch}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$::m4_origin + $steps * $::m4_pitch - $pin}]
}

set channels {}
set macro_spans {}
proc place_engine {engine x edge} {
  if {$edge eq "north"} {
    set y [track_height $::regfile [expr {$::core_top - $::macro_height}] down]
  } else {
    set y [track_height $::regfile $::core_bottom up]
  }
  set context0  [dict get $::engine_macros $engine context0]
  set context1  [dict get $::engine_macros $engine context1]
  set magnitude [dict get $::engine_macros $engine magnitude]
  set x1 [expr {$x + $::macro_width + $::channel}]
  set x2 [expr {$x1 + $::macro_width + $::channel}]
  place_macro -macro_name [$context0 getName]  -location [list [site_x $x] $y]  -orientation MY -exact
  place_macro -macro_name [$context1 getName]  -location [list [site_x $x1] $y] -orientation R0 -exact
  place_macro -macro_name [$magnitude getName] -location [list [site_x $x2] $y] -orientation R0 -exact
  foreach inst [list $context0 $context1 $magnitude] {
    $inst setPlacementStatus FIRM
  }
  lappend ::channels [list $edge [expr {$x + $::macro_width}] $x1] [list $edge [expr {$x1 + $::macro_width}] $x2]
  lappend ::macro_spans [list $edge $x [expr {$x + $::engine_width}]]
}

# Each row is split in a west and an east group, leaving the middle of the
# south edge to the registers, the TAP and the BIST with their pins, and the
# middle of the north edge to the scan pins. The end engines stand
# engine_edge_inset in from the core's east and west edges.
set north [lrange $engines 0 [expr {(([llength $engines] + 1) / 2) - 1}]]
set south [lrange $engines [llength $north] end]
foreach {edge group} [list north $north south $south] {
  set west_count [expr {([llength $group] + 1) / 2}]
  set middle [expr {$core_right - $core_left - 2 * $engine_edge_inset - [llength $group] * $engine_pitch}]
  if {$middle < $middle_gap} {
    error "$edge row of [llength $group] engines needs [format %.1f [expr {[llength $group] * $engine_pitch + $middle_gap}]] um, the core is [format %.1f [expr {$core_right - $core_left}]] um wide"
  }
  set index 0
  foreach engine $group {
    if {$index < $west_count} {
      set x [expr {$core_left + $engine_edge_inset + $index * $engine_pitch}]
    } else {
      set x [expr {$core_right - $engine_edge_inset - ([llength $group] - $index) * $engine_pitch + 2 * $macro_halo}]
    }
    place_engine $engine $x $edge
    incr index
  }
  note "$edge row: engines $group, middle gap [format %.1f $middle] um"
}

# The substream buffer stands against the east edge in the centre band,
# its pins facing the merger to the west
set buffer_height [microns [[$buffer_macro getMaster] getHeight]]
set buffer_width  [microns [[$buffer_macro getMaster] getWidth]]
set band_bottom [expr {$core_bottom + $macro_height + $macro_halo}]
set band_top    [expr {$core_top - $macro_height - $macro_halo}]
set buffer_y [track_height [$buffer_macro getMaster] [expr {($band_bottom + $band_top - $buffer_height) / 2}] up]
place_macro -macro_name [$buffer_macro getName] \
  -location [list [site_x [expr {$core_right - $buffer_width}]] $buffer_y] -orientation R0 -exact
$buffer_macro setPlacementStatus FIRM

# Rows, taps and halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages at the mouths of the pin channels keep the trunk's logic
# out of the wires that leave the macros
set mouth_depth 4.0
foreach channel $channels {
  lassign $channel edge x0 x1
  if {$edge eq "north"} {
    set y1 [expr {$core_top - $macro_height}]
    set y0 [expr {$y1 - $mouth_depth}]
  } else {
    set y0 [expr {$core_bottom + $macro_height}]
    set y1 [expr {$y0 + $mouth_depth}]
  }
  set blockage [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  $blockage setSoft
}

# Pins by interface, kept off the macros' edges
set_io_pin_constraint -region left:[format %.2f-%.2f $band_bottom $band_top] -pin_names [get_ports s_axis_*]
set_io_pin_constraint -region right:[format %.2f-%.2f $band_bottom [expr {$buffer_y - 2.0}]] -pin_names [get_ports m_axis_*]
set south_pins [get_ports {apb_* tap_* clk pclk tck rst_n presetn trst_n}]
set_io_pin_constraint -region bottom:* -pin_names $south_pins
set_io_pin_constraint -region top:* -pin_names [get_ports {scan_* test_mode}]
set excluded {}
foreach span $macro_spans {
  lassign $span edge x0 x1
  set side [expr {$edge eq "north" ? "top" : "bottom"}]
  lappend excluded -exclude $side:[format %.2f-%.2f [expr {$x0 - $macro_halo}] [expr {$x1 + $macro_halo}]]
}
place_pins -hor_layers [dict get $pin_layers left] -ver_layers [dict get $pin_layers top] \
  -min_distance 2 -min_distance_in_tracks {*}$excluded

close $report
save_stage 2_1_floorplan
