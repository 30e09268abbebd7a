# Timed-issue quantum instruction unit, 512-entry queue derivative: the
# specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 logic cells; the ceiling allows twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# Core clock, 115 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# Fabric clock, 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# Scan shift, 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Measurement results from the readout discriminator
[[timing.port]]
name = ["meas_*"]
modes = ["func"]
input_ns = [0.0, 3.48]

# Codeword ports to the DAC interface
[[timing.port]]
name = ["cw_*"]
modes = ["func"]
output_ns = [0.0, 3.91]

# AHB-Lite slave on the fabric clock
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Dual-issue stream, printed by the workload run as FIGURE ipc
[[goal]]
figure = "bench_ipc"
min = 1.8

# Measurement port to predicated trigger, printed as FIGURE feedback_cycles
[[goal]]
figure = "bench_max_feedback_cycles"
max = 4

# Codewords per queue per cycle in a burst, printed as FIGURE queue_rate
[[goal]]
figure = "bench_min_queue_rate"
min = 1.0

# Its own outline at 52% utilization of the core less the PLL keep-out, 3:2,
# with seven 512 x 32 two-port queue SRAMs (1,404,244 um2 of macros). The
# band spans 55% utilization at 0.526 mm2 of standard cells to 52% at
# 0.555 mm2, counted as routed.
[[goal]]
figure = "die_area_um2"
min = 3880000
max = 4170000
