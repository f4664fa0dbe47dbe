# Function
set clk_period 833.3
source constraints/clocks.tcl
source constraints/derates.tcl

# Scan test mode is off in function, so the memories, reset synchronizers and TAP request are live
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional input and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/bist_select.tcl
# The BIST never runs in function, so every wrapper mux is timed on its functional side only
set_case_analysis $bist_off $bist_select

source constraints/ports.tcl

# The scan ports idle outside shift but are timed all the same, with half a core period each side
set scan_budget 400
source constraints/scan.tcl

source constraints/resets.tcl
source constraints/crossings.tcl
