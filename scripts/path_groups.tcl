# Setup paths of qiu by group
# Reads a stage's database with its constraints, at the slow corner, and
# prints the worst setup slack of each group of paths, a group being the unit
# that launches and the unit that captures. A unit is the first level of an
# instance's name (u_exec, g_queue[2], u_imem0) or "port". Wires come from
# SPEF when one is given, read as the repair stage reads it, else from the
# placement.
# Clocks are propagated once the database holds a clock tree.

source flow/load.tcl
set sdc $::env(SDC)
read_stage $::env(IN) $sdc
set out $::env(OUT)
set block [ord::get_db_block]
set corner slow

# Propagate the clocks of a built tree
set has_tree [expr {[$block findInst clk_register_root] ne "NULL"}]
if {$has_tree} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    model_sram_clock_lead
}
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $routing_layer_bottom-$routing_layer_top
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    source flow/routed_eco.tcl
    read_routed_spef $::env(SPEF)
    set wires [expr {[info exists signoff_corner_extraction] ? "extracted, corners scaled as sign-off scales them" : "extracted"}]
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}
puts [format "path groups: %s, %s, clocks %s, %s corner" $::env(IN) $wires [expr {$has_tree ? "propagated" : "ideal with the SRAM lead"}] $corner]

# Unit of a pin or port
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return port }
    set first [lindex [split $name .] 0]
    if {[string first / $first] >= 0} { set first [lindex [split $first /] 0] }
    return $first
}

# Collect the worst path to each endpoint
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20000}]
set paths [find_timing_paths -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} { error "path groups: no setup paths found" }
set groups {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key "[unit_of $start] -> [unit_of $end]"
    if {![dict exists $groups $key]} {
        dict set groups $key [list $slack 0 [get_full_name $start] [get_full_name $end]]
    }
    if {$slack < 0.3} {
        lassign [dict get $groups $key] worst below from to
        dict set groups $key [list $worst [incr below] $from $to]
    }
}

# Print the groups, worst first
set file [open $out.txt w]
set header [format "%-34s %8s %6s  %s" "group (launch -> capture)" "WNS ns" "<0.3" "worst path"]
puts $header
puts $file $header
set shown 0
foreach key [lsort -command {apply {{a b} {expr {[lindex $::groups_sorted($a) 0] < [lindex $::groups_sorted($b) 0] ? -1 : 1}}}} \
        [lmap key [dict keys $groups] { set ::groups_sorted($key) [dict get $groups $key]; set key }]] {
    lassign [dict get $groups $key] worst below from to
    set line [format "%-34s %8.3f %6d  %s to %s" $key $worst $below $from $to]
    puts $file $line
    if {[incr shown] <= 25} { puts $line }
}
close $file

# Write the worst path of the five worst groups in full
set file [open $out.paths.rpt w]
set shown 0
foreach key [lsort -command {apply {{a b} {expr {[lindex $::groups_sorted($a) 0] < [lindex $::groups_sorted($b) 0] ? -1 : 1}}}} [dict keys $groups]] {
    lassign [dict get $groups $key] worst below from to
    puts $file "Group $key"
    set target [expr {[string first / $to] < 0 ? [get_ports $to] : [get_pins $to]}]
    with_output_to_variable text { report_checks -path_delay max -corner $corner -to $target -fields {fanout} -digits 3 }
    puts $file $text
    if {[incr shown] >= 5} break
}
close $file
puts [format "path groups: WNS %.3f ns, TNS %.3f ns at the %s corner, %d endpoints read" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] $corner [llength $paths]]
