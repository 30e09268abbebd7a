# Functional mode of qiu, 140 MHz grade

# Core period of the grade
set clk_period 7.142
# Crossings and the asynchronous reset are bounded under one core period.
# The bridge's handshake and payload must reach their first clk stage within
# a core period of travel, so the bound falls from 8.0 ns with the period.
set crossing_bound 7.0

source [file join [file dirname [info script]] qiu_func_body.sdc]
