source [file join [file dirname [info script]] setup.tcl]

set view        $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

if {$view eq "abstract"} {
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

  # Pin order: signal pins by edge, each edge from its low end
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[$box xMin] <= [$die xMin]} {
          set side left
          set position $y
        } elseif {[$box xMax] >= [$die xMax]} {
          set side right
          set position $y
        } elseif {[$box yMin] <= [$die yMin]} {
          set side bottom
          set position $x
        } elseif {[$box yMax] >= [$die yMax]} {
          set side top
          set position $x
        } else {
          error "pin [$bterm getName] lies off the die's edges"
        }
        lappend rows [list $side $position [$bterm getName] [string tolower [$bterm getIoType]] \
                        [[$box getTechLayer] getName] [format %.3f $x] [format %.3f $y]]
      }
    }
  }
  set pins [open $handoff_dir/${design}_pins.csv w]
  puts $pins "pin,direction,side,layer,x_um,y_um"
  foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row side position name direction layer x y
    puts $pins [join [list $name $direction $side $layer $x $y] ,]
  }
  close $pins
  puts "pins written: [llength $rows]"
} else {
  # One corner a session. With several loaded, the fast model took the slow
  # corner's clock-to-output, which hides hold misses at the top.
  set corner_libs {SS LIB_SLOW TT LIB_TYPICAL FF LIB_FAST}
  foreach lib [concat $::env([dict get $corner_libs $view]) $::env(LIB_MACRO)] {
    read_liberty $lib
  }
  read_db $build_dir/6_final.odb
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${design}_$view $handoff_dir/${design}_$view.lib
}
