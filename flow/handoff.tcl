source [file join [file dirname [info script]] setup.tcl]

set view        $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

if {$view eq "abstract"} {
  read_db $build_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
} elseif {$view eq "constraints"} {
  # Each mode in a session of its own, since constraints read later would
  # add to those of the first. The port budgets count from the mean clock
  # arrival, which the SDC reads from the built tree at SS, so the written
  # file names the reference register that the layout gives.
  foreach lib [concat $::env(LIB_SLOW) $::env(LIB_MACRO)] {
    read_liberty $lib
  }
  read_db $build_dir/6_final.odb
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  set mode $::env(HANDOFF_MODE)
  read_sdc constraints/$design.$mode.sdc

  file mkdir $handoff_dir/constraints
  write_sdc -no_timestamp $handoff_dir/constraints/$design.$mode.sdc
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
