# TAP access, with the BIST select free so that the grant is timed in both states
set clk_period 833.3
source constraints/clocks.tcl
source constraints/derates.tcl

# TAP access runs with scan test mode off, which would otherwise hold the BIST request at 0
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional input and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl

# The scan ports idle outside shift but are timed all the same, with half a core period each side
set scan_budget 400
source constraints/scan.tcl

source constraints/resets.tcl
source constraints/crossings.tcl
