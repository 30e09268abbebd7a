# I/O ECO of qiu

source flow/load.tcl
source eco/settings.tcl
set sdc $::env(SDC)
set out $::env(OUT)
read_stage $::env(IN) $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set cells and layers for repair
set_dont_use $place_dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $routing_layer_bottom-$routing_layer_top

# Read the base parasitics
read_spef $::env(SPEF)
foreach corner $corner_names {
    puts [format "eco: base, %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Note every cell before the change
set before {}
set start_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
    }
    dict set before [$inst getName] [list [$inst getLocation] $master $nets]
    dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] $master]
}

# Freeze the clock tree
# Every buffer, inverter and gate between a clock port and the clock pins is
# kept as it is, and so are the nets between them.
set clock_cells {}
set clock_nets {}
set pending {}
foreach port {clk hclk} { lappend pending [$block findNet $port] }
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} continue
        if {[regexp {slgcp|lgcp} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}
foreach name [dict keys $clock_cells] { [$block findInst $name] setDoNotTouch 1 }
foreach name [dict keys $clock_nets] { [$block findNet $name] setDoNotTouch 1 }
puts "eco: [dict size $clock_cells] clock cells and [dict size $clock_nets] clock nets kept"

# Remove fill cells
# Decap stays, since it was routed around and counts as placed cells. It is
# locked, so that repair cannot shift it beside a new buffer.
remove_fill_cells
set decaps {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend decaps $inst
}
global_route -start_incremental

# Name each pin's edge and the pin before it
# Each edge is taken in rising x or y, as sign-off's pin order check takes
# it, so that a pin whose neighbour changes is named the same way in both.
proc pin_order {block} {
    set die [$block getDieArea]
    set edges {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list \
            [list west [expr {$x - [$die xMin]}] $y] \
            [list north [expr {[$die yMax] - $y}] $x] \
            [list east [expr {[$die xMax] - $x}] $y] \
            [list south [expr {$y - [$die yMin]}] $x]]
        lassign [lindex [lsort -integer -index 1 $gaps] 0] edge - position
        dict lappend edges $edge [list $position [$bterm getName]]
    }
    set order {}
    dict for {edge pins} $edges {
        set previous corner
        foreach pin [lsort -integer -index 0 $pins] {
            dict set order [lindex $pin 1] [list $edge $previous]
            set previous [lindex $pin 1]
        }
    }
    return $order
}
set start_order [pin_order $block]

# Move the pins to the north edge
# The pins end west of the corridor along the keep-out, which stays free for
# wires past the keep-out.
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set keepout_x [expr {$width - ceil($width * $keepout_share * 100) / 100.0}]
set pin_count [llength $moved_ports]
set east_pin [expr {$north_pin_pitch * floor(($keepout_x - $eco_corridor - $north_pin_clearance) / $north_pin_pitch)}]
set pin_y [expr {$height - [lindex $north_pin_size 1] / 2.0}]
set index 0
set touched {}
foreach port $moved_ports {
    set pin_x [expr {$east_pin - ($pin_count - 1 - $index) * $north_pin_pitch}]
    place_pin -pin_name $port -layer $north_pin_layer -location [list $pin_x $pin_y] -pin_size $north_pin_size
    set pin_x_of($port) $pin_x
    dict set touched $port 1
    incr index
}
puts [format "eco: %d pins moved to the north edge, x %.2f to %.2f um" $pin_count \
    [expr {$east_pin - ($pin_count - 1) * $north_pin_pitch}] $east_pin]

# Find the pins whose neighbour changed
set reordered {}
dict for {name place} [pin_order $block] {
    if {$name ni $moved_ports && $place ne [dict get $start_order $name]} { lappend reordered $name }
}
puts "eco: other pins with a new neighbour: [expr {[llength $reordered] ? [join $reordered {, }] : {none}}]"

# Move each port buffer beside its pin
# The output buffer of each moved port is taken from the east edge to the
# top row under its new pin, so that the long wire lies ahead of it.
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set port_buffers {}
foreach port $moved_ports {
    set net [$block findNet $port]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set port_buffers [$inst getName] 1
        $inst setLocation [ord::microns_to_dbu $pin_x_of($port)] [ord::microns_to_dbu [expr {$core_top - $row_height}]]
        $inst setPlacementStatus PLACED
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} { dict set touched [[$other getNet] getName] 1 }
        }
    }
}

# Repair the moved nets and the ECO budgets
# The moved nets have lost their routes, so every net is timed from the
# placement while the repair runs.
estimate_parasitics -placement
foreach corner $corner_names {
    puts [format "eco: moved, %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
# Repair is held to the nets that the ECO touched, because the buffering
# rules would also rebuild signed-off nets elsewhere. Timing repair is held
# there too: every other net keeps its signed-off routes, but is timed here
# from the placement, and those estimates read hold misses that the base's
# extraction does not have (-0.045 ns at an SRAM data input of queue 6 on a
# base whose extracted hold slack was +0.124 ns), for which the timing
# repair put 88 hold buffers into signed-off logic and moved 58 cells. The
# layout is judged on its own extraction after routing below. Cells other
# than the moved port buffers are held as well, or the repair resizes them.
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
}
set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [dict exists $port_buffers [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
repair_design
if {[worst_slack -max] < 0} { repair_timing -setup -skip_last_gasp }
if {[worst_slack -min] < $eco_hold_margin} { repair_timing -hold -hold_margin $eco_hold_margin }
foreach net $held { $net setDoNotTouch 0 }
foreach inst $held_cells { $inst setDoNotTouch 0 }

# Legalize only new and resized cells
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst isFixed]} continue
    lassign [dict get $before $name] location master
    if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst [concat $locked $decaps] { $inst setPlacementStatus PLACED }

# Count the changes
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        incr added
    } else {
        lassign [dict get $before $name] location old_master
        if {$master ne $old_master} { incr resized }
        if {$location ne [$inst getLocation]} { incr moved }
        dict unset before $name
        if {$location eq [$inst getLocation] && $master eq $old_master} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
dict for {name entry} $before {
    foreach net_name [lindex $entry 2] { dict set touched $net_name 1 }
}
puts "eco: $added cells added, $resized resized, $moved moved, [dict size $before] removed"

# Unroute the touched nets
set unrouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
puts "eco: $unrouted nets unrouted"
global_route -end_incremental

# Route the changes
detailed_route -output_drc $out.drc.rpt -droute_end_iter 64
puts "eco: [detailed_route_num_drvs] router violations after routing"

# Repair antennas on the new wires
set antennas [check_antennas -report_file $out.antenna.rpt]
puts "eco: $antennas antenna violations after routing"
if {$antennas} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_route -output_drc $out.drc.rpt -droute_end_iter 64
    puts "eco: [detailed_route_num_drvs] router violations, [check_antennas -report_file $out.antenna.rpt] antenna violations after antenna repair"
}

# Release the clock tree
foreach name [dict keys $clock_cells] { [$block findInst $name] setDoNotTouch 0 }
foreach name [dict keys $clock_nets] { [$block findNet $name] setDoNotTouch 0 }

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# List the changed cells and pins
# Sign-off's [frozen] exceptions are checked against this list.
set changes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changes [list added $name]
        continue
    }
    lassign [dict get $start_cells $name] location orient old_master
    if {$master ne $old_master} { lappend changes [list resized $name] }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend changes [list moved $name] }
    dict unset start_cells $name
}
foreach name [dict keys $start_cells] { lappend changes [list removed $name] }
foreach name $moved_ports { lappend changes [list pin $name] }
foreach name $reordered { lappend changes [list order $name] }
set file [open $out.changed w]
puts $file "# cells and pins that the ECO changed: added, removed, resized, moved, pin (moved) and order (new neighbour)"
foreach change [lsort -dictionary $changes] { puts $file [join $change] }
close $file
puts "eco: [llength $changes] changes listed in $out.changed"

# Save
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $out.v

# Report on extracted wires
source flow/routed_eco.tcl
extract_routed $out
foreach corner $corner_names {
    puts [format "eco: final, %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -to [get_ports $moved_ports] -digits 3 -format full -fields {cap slew}
report_check_types -violators -max_slew -max_capacitance -max_fanout
