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

# Hold repair
# Sign-off reads port and scan input hold against a register near the mean
# clock arrival. With the base's margins it kept +0.063 ns in the functional
# mode (meas_result[7] into the feedback unit) and +0.049 ns in scan shift
# (scan_in[0] into queue 0), where the shift stage had repaired to +0.160 ns
# (grade runs 2 and 3). The functional stages repair to 0.15 ns, and the
# routed layout again below 0.1 ns.
set hold_margin 0.15
set repair_hold_floor 0.1
# In scan shift the placement estimate gave the wire from the scan_in[0]
# buffer to its first flop 0.139 ns at the fast corner, and extraction
# 0.017 ns, so that stage's repair was 0.12 ns short. The repaired layout is
# checked again in scan shift on its extraction, and repaired below 0.12 ns.
set repair_shift_hold_floor 0.12
set repair_shift_hold_margin 0.18

# Repair on extracted wires
# Sign-off times the slow corner with 1.12 times the nominal capacitance and
# the fast corner with 0.88 times, and extracts with the technology LEF's via
# resistance. The flow's nominal extraction read the longest queue 6 path
# (head index into the codeword register, long wires) +0.316 ns where sign-off
# read +0.064 ns (grade run 6). The grade's routed layout is timed as sign-off
# times it, and repaired for setup below 0.1 ns.
set signoff_corner_extraction {slow 1.12 fast 0.88}
set repair_setup_floor 0.1

