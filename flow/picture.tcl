# Picture of a placed layout, drawn from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/3_place.def

# Cells and macros only: the grid's layers, taps and pin names would hide them
save_image -width 800 \
  -display_option {Layers/* false} -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Names false} \
  [file normalize runs/$::env(DESIGN)_place.png]
