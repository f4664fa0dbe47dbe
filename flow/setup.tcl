# Session setup shared by every layout step

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/bumps.tcl

set design       $::env(DESIGN)
set build_dir    $::env(BUILD_DIR)
set report_dir   $::env(REPORT_DIR)
set platform_dir $::env(PLATFORM_DIR)

# Tool hooks: a step calls flow_hook NAME, which runs hook_NAME if the
# hooks file defines it
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
proc flow_hook {name} {
  if {[llength [info procs hook_$name]]} {
    hook_$name
  }
}

proc read_libraries {} {
  define_corners {*}$::corners
  foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
  }

  # The macros have one view, read at both corners
  foreach lib $::env(LIB_MACRO) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

proc read_lefs {} {
  read_lef -tech $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef -library $lef
  }
}

# Wire values for placement estimates
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl

  # The platform's clock wire is 51 ohm/um, but the tree is routed on M5 (19 ohm/um)
  set_wire_rc -clock -layer M5

  dict for {layer resistance} $::top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

proc load_stage {stage} {
  read_libraries
  read_db $::build_dir/$stage.odb
  read_sdc $::env(FLOW_SDC)
  set_dont_use $::dont_use_cells
  set_wire_values
  flow_hook setup
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
