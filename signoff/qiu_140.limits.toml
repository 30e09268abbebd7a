# Timed-issue quantum instruction unit, 140 MHz grade: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 31,000 logic cells; the ceiling allows twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Crossings are bounded below the faster core period
[timing]
max_delay_ns = 7.0

# Core clock, 140 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142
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

# Measurement results from the readout discriminator, the base budget in ns
[[timing.port]]
name = ["meas_*"]
modes = ["func"]
input_ns = [0.0, 3.48]

# Codeword ports to the DAC interface, the base budget in ns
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

# The base revision's outline, 2203.20 x 1470.42 um, so that either grade
# takes the same place on the chip
[[goal]]
figure = "die_area_um2"
min = 3140000
max = 3320000
