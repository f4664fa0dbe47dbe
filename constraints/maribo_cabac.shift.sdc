# Scan shift at 100 MHz
set clk_period 10000
source constraints/clocks.tcl
source constraints/derates.tcl

# Scan test mode bypasses the memories and reset synchronizers and holds the TAP request at 0
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is open while shifting
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.tcl

# The chains get 3 ns of the 10 ns shift cycle on either side of the block
set scan_budget 3000
source constraints/scan.tcl

source constraints/resets.tcl

# Both clocks come from the tester here, but a chain passes between clk and pclk flops only through a
# lockup latch, which holds its bit for half a shift cycle, so the crossing bounds serve in shift too.
# Timing the clocks together would hold-check the handshakes' D pins, which no scan flop reads while
# shifting.
source constraints/crossings.tcl
