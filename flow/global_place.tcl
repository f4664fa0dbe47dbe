source [file join [file dirname [info script]] setup.tcl]

load_stage 2_3_pdn

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# First global placement, so that the scan chains can be stitched by location
global_placement -timing_driven -density $place_density

save_stage 3_1_global_place
