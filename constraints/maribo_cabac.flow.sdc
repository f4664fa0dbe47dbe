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

# The test controls change only between test steps, so a full core cycle is ample for their trees
set inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 $inputs
set_input_delay {*}$core -min 0 $inputs

source constraints/resets.tcl
source constraints/crossings.tcl
