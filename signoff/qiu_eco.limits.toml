# Timed-issue quantum instruction unit, ECO revision: the specification's port budgets

kind = "block"
kit = "ihp-sg13g2"

# Measurement results from the readout discriminator
[[timing.port]]
name = ["meas_*"]
modes = ["func"]
input_ns = [0.0, 4.35]

# Codeword ports to the DAC interface
[[timing.port]]
name = ["cw_*"]
modes = ["func"]
output_ns = [0.0, 4.78]
