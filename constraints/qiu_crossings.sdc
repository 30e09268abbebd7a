# Clock domain crossings and asynchronous inputs

# The bridge crosses clk and hclk by a four-phase handshake through two-flop
# synchronizers, with address and data held while the request is up. The
# bound, crossing_bound from the grade's own file, keeps the held payload and
# each synchronizer's first stage within one core period of travel, and hold
# has no meaning between unrelated clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The core reset is asserted asynchronously and released through its own
# synchronizer, so it is bounded instead of timed against a clock. hresetn is
# timed as an hclk input instead, because AHB-Lite releases it on an hclk edge.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
