# Synthesis and layout
# Function timing with the test controls and the BIST select free, so that scan, BIST and functional
# paths are all timed at the core clock and shift paths get their hold repair.
set clk_period 833.3
source constraints/clocks.tcl
source constraints/derates.tcl
source constraints/ports.tcl

# Scan ports as at sign-off outside shift
set scan_budget 400
source constraints/scan.tcl

# Test controls
set controls [get_ports {scan_en test_mode}]
set_input_delay -clock clk 0 $controls
# scan_en and test_mode stay still while the core clock runs and change only between test steps, so
# their trees are bounded to one 10 ns shift cycle rather than timed into the core's logic at speed
set_max_delay -ignore_clock_latency 10000 -from $controls
# Static controls have no hold check of their own; paths through the muxes that they select keep theirs
set_false_path -hold -from $controls

source constraints/resets.tcl
source constraints/crossings.tcl
