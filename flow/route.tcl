# Routing of qiu

source flow/load.tcl
set sdc $::env(SDC)
read_stage $::env(IN) $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set out $::env(OUT)
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
set block [ord::get_db_block]

# Set cells, layers and capacity
set_dont_use $place_dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $routing_layer_bottom-$routing_layer_top
foreach {layer share} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $share }

# Route globally
global_route -congestion_report_file $out.congestion.rpt
estimate_parasitics -global_routing
foreach corner $corner_names {
    puts [format "route: global route, %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
puts "route: [restore_spare_cells] resized spare cells put back"
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner $corner_names {
    puts [format "route: repaired, %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair antennas on global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
puts "route: [check_antennas -report_file $out.antenna_global.rpt] antenna violations on global routes"

# Insert decap
# The cells go in ahead of detailed routing, so that the router works around
# them. Decap placed after routing breaks rule M1.b next to routed Metal1.
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD

# Keep decap out of the ECO's landing rows
# An I/O ECO puts port buffers into the top rows west of the corridor along
# the keep-out, so the decap there is taken out again.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set landing_east [expr {[$keepout xMin] - [ord::microns_to_dbu $eco_corridor]}]
set landing_west [expr {$landing_east - [ord::microns_to_dbu $eco_landing_width]}]
set landing_south [expr {[[$block getCoreArea] yMax] - $eco_landing_rows * $row_height}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $landing_west && [$box xMin] < [$keepout xMin] && [$box yMax] > $landing_south} { odb::dbInst_destroy $inst }
}
global_connect
set decap_count [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_decap_*]]
puts "route: $decap_count decap cells inserted"

# Route in detail
detailed_route -output_drc $out.drc.rpt -droute_end_iter 64
set markers [detailed_route_num_drvs]
puts "route: $markers router violations after detailed routing"
puts "route: [check_antennas -report_file $out.antenna.rpt] antenna violations"

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save
write_db $out.odb
write_def $out.def
