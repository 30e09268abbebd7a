# Clock tree of qiu

source flow/load.tcl
set sdc $::env(SDC)
read_stage $::env(IN) $sdc
set out $::env(OUT)
set block [ord::get_db_block]
set clock_tree_tool_options {}
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

# Set cells and layers for the tree and repair
set_dont_use $place_dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $routing_layer_bottom-$routing_layer_top
estimate_parasitics -placement

# Buffer the ports
# Every port that switches gets a buffer of its own, so that the outside
# load and drive meet a known cell. Clock and constant ports are left out.
buffer_ports -inputs -outputs

# Place a cell and wire it
proc add_cell {master_name name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Find the die centre and the clock pin
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {[ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]}]
set centre_y [expr {[ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]}]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set top_y [expr {[ord::dbu_to_microns [$core yMax]] - 8.0}]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set trunk_x [expr {[ord::dbu_to_microns [$keepout xMin]] - $eco_corridor - 20.0}]

# Move the split off the macros
# With four queue rows the die centre falls on queue 5, so the split and the
# trunk's last leg move north to the head channel above it.
set moved 1
while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[ord::dbu_to_microns [$box xMin]] - 12 <= $centre_x && $centre_x <= [ord::dbu_to_microns [$box xMax]] + 2
            && [ord::dbu_to_microns [$box yMin]] - 2 <= $centre_y && $centre_y <= [ord::dbu_to_microns [$box yMax]] + 2} {
            set centre_y [expr {[ord::dbu_to_microns [$box yMax]] + 10.0}]
            set moved 1
        }
    }
}
puts [format "clock tree: clk enters at x %.1f um, the trunk runs down x %.1f um to the split at %.1f %.1f um" $pin_x $trunk_x $centre_x $centre_y]

# Take every sink off the port net
# SRAM clock pins go to their own branch, registers and clock gates to the
# register tree.
set sram_net [odb::dbNet_create $block clk_sram]
set register_net [odb::dbNet_create $block clk_registers]
set sram_pins 0
set register_pins 0
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    $iterm disconnect
    if {[$master isBlock]} {
        $iterm connect $sram_net
        incr sram_pins
    } else {
        $iterm connect $register_net
        incr register_pins
    }
}
puts "clock tree: $register_pins register and gate pins, $sram_pins SRAM clock pins"

# Lay the trunk
# Buffers stand at equal steps along the path pin, trunk column, centre. The
# last one drives the split at the centre.
set path [list [list $pin_x $top_y] [list $trunk_x $top_y] [list $trunk_x $centre_y] [list $centre_x $centre_y]]
set length 0.0
foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set steps [expr {int(ceil($length / $clock_trunk_step))}]
set trunk_cells {}
set previous $clock_net
for {set step 0} {$step < $steps} {incr step} {
    set along [expr {$step * $length / $steps}]
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set span [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$along <= $span} break
        set along [expr {$along - $span}]
    }
    set share [expr {$span > 0 ? $along / $span : 0.0}]
    set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
    set next [odb::dbNet_create $block clk_trunk_$step]
    lappend trunk_cells [add_cell $clock_trunk_cell clk_trunk_buffer_$step $x $y $previous $next]
    set previous $next
}
set centre_net $previous
puts [format "clock tree: trunk of %d buffers over %.0f um" $steps $length]

# Split at the centre
set register_root [add_cell $clock_root_cell clk_register_root $centre_x $centre_y $centre_net $register_net]
set sram_root [add_cell $clock_root_cell clk_sram_root [expr {$centre_x - 10}] $centre_y $centre_net $sram_net]

# Build the trees
# The trunk is kept, and the trees grow from the two roots at the centre,
# each under a clock of its own for this step alone. The tree builder then
# balances the branches behind clock gates against the free ones. hclk grows
# from its pin on the west edge.
set_dont_touch [concat $trunk_cells $register_root $sram_root]
set period [get_property [get_clocks clk] period]
delete_clock [get_clocks clk]
create_clock -name clk_register_tree -period $period [get_pins clk_register_root/X]
create_clock -name clk_sram_tree -period $period [get_pins clk_sram_root/X]
clock_tree_synthesis -buf_list $clock_tree_cells -root_buf $clock_root_cell \
    -sink_clustering_size $clock_cluster_size {*}$clock_tree_tool_options
delete_clock [get_clocks {clk_register_tree clk_sram_tree}]
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure mean clock arrivals
proc mean_arrival {pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}
set sram_clock_pins [get_pins {*/A_CLK */B_CLK}]
set register_clock_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { lappend register_clock_pins $pin }
}
proc report_lead {label} {
    global sram_clock_pins register_clock_pins
    set lead {}
    foreach scene {slow fast} {
        set registers [mean_arrival $register_clock_pins $scene]
        set srams [mean_arrival $sram_clock_pins $scene]
        dict set lead $scene [expr {$registers - $srams}]
        puts [format "clock tree: %s, %s corner, registers at %.3f ns, SRAMs at %.3f ns, lead %.3f ns" $label $scene $registers $srams [expr {$registers - $srams}]]
    }
    return $lead
}
set lead [report_lead "tree built"]

# Set the SRAM lead
# A buffer goes in at the root of the branch that is too early, the register
# tree's if the SRAMs lead by too little, the SRAM branch's if by too much,
# until the lead at the slow corner is within the tolerance.
proc delay_root {root name} {
    set block [ord::get_db_block]
    set input [$root findITerm A]
    set feed_from [$input getNet]
    set feed [odb::dbNet_create $block ${name}_net]
    $input disconnect
    $input connect $feed
    lassign [$root getLocation] x y
    add_cell $::clock_delay_cell $name [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 4.0}] $feed_from $feed
}
set lead_cells {}
unset_dont_touch [list $register_root $sram_root]
while {abs([dict get $lead slow] - $sram_clock_lead) > $sram_clock_lead_tolerance && [llength $lead_cells] < 12} {
    set index [llength $lead_cells]
    if {[dict get $lead slow] < $sram_clock_lead} {
        lappend lead_cells [delay_root $register_root clk_register_delay_$index]
    } else {
        lappend lead_cells [delay_root $sram_root clk_sram_delay_$index]
    }
    estimate_parasitics -placement
    set lead [report_lead "[llength $lead_cells] delay buffers"]
}
if {abs([dict get $lead slow] - $sram_clock_lead) > $sram_clock_lead_tolerance} {
    error "clock tree: the SRAM clock lead stays outside its tolerance"
}
set_dont_touch [concat $register_root $sram_root $lead_cells]
detailed_placement

# Follow the tree with the port budgets
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup and hold at both corners
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
puts "clock tree: [restore_spare_cells] resized spare cells put back"

# Legalize
detailed_placement
global_connect
check_placement -verbose

# Check the scan enable tree
set enable [[$block findBTerm scan_en] getNet]
set widest 0
set enable_buffers 0
set pending [list $enable]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            incr enable_buffers
            lappend pending [[$inst findITerm X] getNet]
        }
    }
}
puts "clock tree: scan_en drives $enable_buffers buffers, at most $widest loads a net"
if {$enable_buffers == 0 || $widest > $clock_cluster_size} { error "clock tree: scan_en has no buffer tree of fanout $clock_cluster_size" }

# Report and save
estimate_parasitics -placement
report_clock_skew
report_lead "repaired"
foreach corner $corner_names {
    puts [format "clock tree: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
write_db $out.odb
write_def $out.def
