# Place and route options of the tool

# Bound the clock tree's skew
# The tree builder spends skew on setup paths unless this bounds it.
set clock_tree_tool_options [list -max_skew $clock_max_skew]

# Leave out crosstalk buffering
# Repairs otherwise buffer resets and SRAM inputs against switching
# neighbours, which no limit of this block asks for.
set_signoff_parts -noise_cures 0

# Bound the clock tree's slew at the registers
lappend clock_tree_tool_options -max_slew $clock_max_slew
