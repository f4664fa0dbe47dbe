# Commands of the layout tool's own, called by name from flow/setup.tcl

proc hook_setup {} {
  set_effort normal
}
