# Scan shift mode of qiu, ECO revision

# Shift budgets are the same in both revisions, since every port has 20 ns
# of its 40 ns period in shift, so the base constraints are read as they are.
source [file join [file dirname [info script]] .. .. constraints qiu_shift.sdc]
