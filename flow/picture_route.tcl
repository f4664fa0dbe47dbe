# Picture of the routed layout, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/6_final.def

# Signal wires over the macros and cells; the grid's straps, fill and pin
# names would cover them
save_image -width 1000 \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize runs/$::env(DESIGN)_route.png]
