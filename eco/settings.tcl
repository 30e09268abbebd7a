# ECO settings of qiu

# Base database
set base_dir build/flow
set base_odb $base_dir/final.odb
set base_spef $base_dir/final.spef

# Moved ports
# Codeword ports 5 and 6 are lanes 4 and 5. Their pins go onto the north
# edge in this order from west to east, so that port 6 stays nearest the
# keep-out as it was on the east edge.
set moved_ports {}
foreach lane {4 5} {
    for {set bit 0} {$bit < 8} {incr bit} { lappend moved_ports "cw_codeword\[[expr {8 * $lane + $bit}]\]" }
    lappend moved_ports "cw_trigger\[$lane\]"
}

# North pins
# The base pin placer left two Metal2 tracks between neighbours on the north
# edge (clk and rst_n), so the moved pins keep that pitch.
set north_pin_layer Metal2
set north_pin_pitch 0.96
set north_pin_size {0.20 0.72}
# The pin row ends this far west of the corridor along the keep-out.
set north_pin_clearance 5.0

# Repair
# The base closed with hold above 0.048 ns, so repair aims only at ends that
# the ECO itself breaks instead of padding the whole block again.
set eco_hold_margin 0.0
set eco_change_limit 800
