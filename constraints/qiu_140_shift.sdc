# Scan shift mode of qiu, 140 MHz grade

# Crossings and the asynchronous reset are bounded under the functional core
# period of the grade, 7.142 ns, as in the functional mode
set crossing_bound 7.0

source [file join [file dirname [info script]] qiu_shift_body.sdc]
