# Flow settings of the 512-entry queue derivative of qiu

source flow/settings.tcl

# Kit views
set queue_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_names [list $imem_macro $dmem_macro $queue_macro]

# Floorplan
# The derivative has its own outline, so the base's released width does not
# hold here. The die is sized from the base's routed standard-cell area with spares,
# 525,779 um2 in route 8 of release 1.3, and this level's own macros, since
# the base's growth factor was an estimate and its cells came to 1.35 times
# the synthesized area. With 1,404,244 um2 of macros this gives a die of
# 2485.44 x 1659.42 um and a 497.09 um keep-out.
set routed_cell_area 525779.0
unset die_width
# The east column stops at three rows below the keep-out, so queue 6 takes
# the fourth row of the west column alone, and its head channel reaches the
# east edge along the keep-out's south side. Queue 7 takes the west slot of
# the third row and queue 5 the east one, so that the codeword ports keep the
# base's order along the east edge.
set queue_slots {{0 0} {0 1} {1 0} {1 1} {2 1} {3 0} {2 0}}
# Beside macros 220 um tall, the rows in the gap between the queue columns
# and east of them lie farther than the spares' reach from any point where a
# cluster fits, so row pieces shorter than a cluster's row are cut.
set row_min_width 40.0
# Codeword ports along the east edge from south to north, as in the base
set codeword_port_order {1 2 3 4 7 5 6}

# SRAM clock lead
# The derivative keeps a lead of 0.5 ns for the tree and the routed layout:
# its tree drifts less on the routed layout, and its read and write paths are
# budgeted at that lead (specification, 512-entry queue derivative).
set sram_clock_lead 0.5
set sram_clock_lead_routed 0.5
