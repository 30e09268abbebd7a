# Scan shift hold repair of the routed qiu
# Runs on the repaired layout with its extracted parasitics, in scan shift,
# where the settings give repair_shift_hold_floor.

source flow/load.tcl
if {![info exists repair_shift_hold_floor]} {
    puts "repair shift: the settings ask for no shift repair on the routed layout"
    exit 0
}
set sdc $::env(SDC)
read_stage $::env(IN) $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set out $::env(OUT)
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

# Set cells and layers for repair
set_dont_use $place_dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $routing_layer_bottom-$routing_layer_top

# Read the extraction of the repaired layout
source flow/routed_eco.tcl
read_routed_spef $::env(SPEF)
proc report_shift {label} {
    global corner_names
    set worst 1e9
    foreach corner $corner_names {
        set hold [worst_slack -min -corner $corner]
        set worst [expr {min($worst, $hold)}]
        puts [format "repair shift: %s, %s setup WNS %.3f ns, hold WNS %.3f ns" $label $corner [worst_slack -max -corner $corner] $hold]
    }
    return $worst
}
if {[report_shift "routed"] >= $repair_shift_hold_floor} {
    puts "repair shift: nothing to repair, shift hold meets [format %.3f $repair_shift_hold_floor] ns"
    exit 0
}

# Repair hold in scan shift on extracted wires
begin_routed_repair
repair_timing -hold -hold_margin $repair_shift_hold_margin
end_routed_repair $out "repair shift"
if {[report_shift "repaired"] < $repair_shift_hold_floor} {
    puts "repair shift: WARNING shift hold stays under [format %.3f $repair_shift_hold_floor] ns"
}

# Report the functional mode after the repair
# Constraints read into a mode of their own replace those of the first mode.
if {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
    read_sdc -mode func $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    foreach corner $corner_names {
        puts [format "repair shift: functional mode after the repair, %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
