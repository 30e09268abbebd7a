# Timing repair of the routed qiu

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

# Report slack and limits on extracted wires
# The platform's views of the 512x64 SRAM give its outputs a capacitance limit
# that prints as 0, which no wire meets. Those pins are counted apart.
proc report_routed {label} {
    global corner_names out
    set failing 0
    foreach corner $corner_names {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "repair: %s, %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $label $corner \
            $setup [total_negative_slack -max -corner $corner] $hold]
        if {$setup < 0 || $hold < $::repair_hold_floor} { incr failing }
    }
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $out.limits.rpt
    set limits 0
    set unmeetable 0
    set file [open $out.limits.rpt]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin limit]} continue
        if {$limit == 0} { incr unmeetable } else { incr limits }
    }
    close $file
    puts "repair: $label, $limits slew, capacitance and fanout violations, $unmeetable more against limits of 0"
    expr {$failing + $limits}
}
# The timer takes the extraction through a SPEF file, as sign-off does.
extract_parasitics -ext_model_file $extraction_rules
write_spef $out.spef
read_spef $out.spef
set failing [report_routed "routed"]

# Keep the routed layout if nothing fails
# Extraction drops the router's patches from the database in memory, so the
# routed files are taken as they stand.
if {!$failing} {
    puts "repair: nothing to repair, the routed layout is final"
    file copy -force $::env(IN) $out.odb
    file copy -force [file rootname $::env(IN)].def $out.def
    file mtime $out.odb [clock seconds]
    file mtime $out.def [clock seconds]
    write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $out.v
    exit 0
}

# Note every cell before the repair
set block [ord::get_db_block]
remove_fill_cells
set before {}
foreach inst [$block getInsts] {
    set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]} }]
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

# Hold decap in place
# Repair and legalization would otherwise shift decap beside new buffers, and
# decap that moves after routing breaks rule M1.b.
set decaps {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend decaps $inst
}

# Repair on extracted wires
global_route -start_incremental
repair_design
if {[worst_slack -max] < 0} { repair_timing -setup -skip_last_gasp }
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach inst $decaps { $inst setPlacementStatus PLACED }

# Unroute the nets of new, moved, resized and removed cells
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master
        dict unset before $name
        if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
dict for {name entry} $before {
    foreach net_name [lindex $entry 2] { dict set touched $net_name 1 }
}
set unrouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
puts "repair: $unrouted nets unrouted for new, moved, resized or removed cells"
global_route -end_incremental

# Route the changes and fill again
detailed_route -output_drc $out.drc.rpt -droute_end_iter 64
puts "repair: [detailed_route_num_drvs] router violations after repair"
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save before the last extraction
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $out.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $out.spef
read_spef $out.spef
report_routed "repaired"
