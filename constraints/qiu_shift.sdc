# Scan shift mode of qiu, base grade at 115 MHz

# Crossings and the asynchronous reset are bounded under the functional core
# period of the grade, 8.695 ns
set crossing_bound 8.0

source [file join [file dirname [info script]] qiu_shift_body.sdc]
