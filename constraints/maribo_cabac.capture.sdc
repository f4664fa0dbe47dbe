# Scan capture at the shift rate
# The test controller loads the chains at 100 MHz and gives the capture pulse one shift period after the
# last shift edge, and no at-speed launch-off-capture test is specified. So capture is timed at 10 ns,
# which holds its setup loosely but checks the hold of paths that only capture uses, such as the SRAM
# bypass registers into the functional flops through the read-data muxes.
set clk_period 10000
source constraints/clocks.tcl
source constraints/derates.tcl

# Scan test mode bypasses the memories and reset synchronizers and holds the TAP request at 0
set_case_analysis 1 [get_ports test_mode]
# Scan flops take their functional input and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# The BIST select is a scan flop that holds whatever was shifted in, so it gets no case analysis and
# both sides of every wrapper mux are timed

source constraints/ports.tcl

# The scan ports keep the shift budget, because the tester runs at the shift rate around the capture
set scan_budget 3000
source constraints/scan.tcl

source constraints/resets.tcl

# The test controller pulses clk and pclk in separate capture cycles, never together, so a path from
# one to the other is launched and captured a full shift period apart and cannot race. The crossing
# bounds therefore serve in capture too, and the two clocks are not timed together.
source constraints/crossings.tcl
