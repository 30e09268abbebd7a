# Functional mode of qiu, base grade at 115 MHz

# Core period of the grade
set clk_period 8.695
# Crossings and the asynchronous reset are bounded under one core period
set crossing_bound 8.0

source [file join [file dirname [info script]] qiu_func_body.sdc]
