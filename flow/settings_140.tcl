# Flow settings of the 140 MHz grade of qiu
# The grade keeps the base's outline, keep-out, pins, grid and macro places,
# so it reads the base's settings and changes only what the faster clock
# needs, stage by stage, each with its reason.

source flow/settings.tcl

# Floorplan
# The grade takes the base's place on the chip, so its die is the base's
# 2203.20 x 1470.42 um and not sized from its own netlist, whose faster
# adders would step it one site column wider. Macro places, keep-out, pins
# and the grid follow from the die as in the base.
set die_width 2203.20
# The pin placer spreads pins by the netlist's wiring, so the grade's pins
# are put where the base's floorplan has them.
set pins_from_base 1

# Clock tree
# The read of the instruction SRAMs into the fetch line buffer binds at this
# period: 6.76 ns from the SRAM clock to its data at the slow corner, against
# 7.142 ns. With the base's 0.5 ns lead it kept +0.030 ns at sign-off, where
# every other group kept +0.5 ns or more (grade run 1). A lead of 0.8 ns
# (0.73 ns reached) left +0.140 ns on the base's die and pins (grade run 5).
# A lead of 0.95 ns gives the read another 0.2 ns. The paths into the SRAMs
# lose as much; the tightest, execute into the data SRAM's address, had
# 1.88 ns with the 0.5 ns lead.
set sram_clock_lead 0.95
set sram_clock_lead_routed 0.95

# Placement
# The grade keeps the placer's timing buffers. Without them its routed
# registers spread over 0.376 ns, and two rounds of balancing left 0.224 ns.
set place_timing_buffers 1
