# Scan shift hold repair of qiu

source flow/load.tcl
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
estimate_parasitics -placement

# Repair hold in scan shift
# The functional constraints hold scan_en at 0, which leaves the chains and
# scan ports out of the repairs so far. Setup has 40 ns here and is not
# touched.
foreach corner $corner_names {
    puts [format "shift hold: before, %s hold WNS %.3f ns" $corner [worst_slack -min -corner $corner]]
}
repair_timing -hold -hold_margin $hold_margin
puts "shift hold: [restore_spare_cells] resized spare cells put back"
detailed_placement
global_connect
check_placement -verbose

# Report and save
estimate_parasitics -placement
foreach corner $corner_names {
    puts [format "shift hold: %s setup WNS %.3f ns, hold WNS %.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
write_db $out.odb
