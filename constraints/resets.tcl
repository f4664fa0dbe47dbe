# Reset pins
# A zero input delay at the clock's source edge ties each reset pin to its own domain, so that no input
# goes unreferenced. It takes no reference pin, which would add the tree's latency to the bounds below.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_input_delay -clock tck 0 [get_ports trst_n]

# rst_n is asserted asynchronously and released through the core's two-stage synchronizer, so its paths
# are bounded to one core period and the release may fall anywhere in the cycle
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The synchronizer resolves the release, so a hold or removal check has no meaning
set_false_path -hold -from [get_ports rst_n]

# presetn likewise, through the APB synchronizer, bounded to one pclk period
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
# The synchronizer resolves the release, so a hold or removal check has no meaning
set_false_path -hold -from [get_ports presetn]

# trst_n clears the TAP flops directly, since IEEE 1149.1 requires the reset without tck, and its recovery
# is held to one tck period. The test controller keeps tap_tms high while it releases trst_n, so the TAP
# stays in Test-Logic-Reset and every TAP flop but the status synchronizer holds its reset value at D.
set_max_delay -ignore_clock_latency 20000 -from [get_ports trst_n]
# A release near a tck edge then changes no flop, so the removal check is dropped
set_false_path -hold -from [get_ports trst_n]
