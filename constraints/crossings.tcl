# Clock domain crossings
# clk, pclk and tck are unrelated, in shift too. Each crossing is a four-phase handshake whose request or
# acknowledge passes a two-flop synchronizer, with its data held until the far side has seen it. So
# every path is bounded to one period of the receiving clock: the data settles before the synchronized
# control can take it, at least two receiving edges later.

# APB configuration into the core
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Core snapshot and reset status to APB
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# BIST request from the TAP
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST grant, done and result to the TAP
set_max_delay -ignore_clock_latency 20000 -from [get_clocks clk] -to [get_clocks tck]
# No hold check between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
