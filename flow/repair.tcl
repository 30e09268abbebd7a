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
        if {$setup < $::setup_floor || $hold < $::repair_hold_floor} { incr failing }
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

# Setup slack to keep
set setup_floor [expr {[info exists repair_setup_floor] ? $repair_setup_floor : 0.0}]

# The timer takes the extraction through a SPEF file, as sign-off does.
source flow/routed_eco.tcl
source flow/clock_balance.tcl
source flow/recover.tcl
extract_routed $out
set failing [report_routed "routed"]
set spread [clock_spread clk]
puts [format "repair: routed, clk registers spread over %.3f ns at the slow corner" $spread]
if {$spread > $clock_balance_window} { incr failing }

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

# Repair on extracted wires
begin_routed_repair
balance_clock_leaves clk $clock_balance_window $clock_balance_step $clock_balance_rounds
restore_sram_lead clk

# Take out the hold cells of the earlier stages
# They were sized against the unbalanced tree and estimated wires, and most
# scan links meet their floor without them once the tree is balanced. The
# hold repair below puts back what the extracted layout needs.
set early_hold_cells [lmap inst [get_cells -quiet hold*] { get_full_name $inst }]
puts "repair: [llength $early_hold_cells] hold cells of the earlier stages taken out"
if {[llength $early_hold_cells]} { remove_buffers {*}$early_hold_cells }
repair_design
if {[worst_slack -max] < $setup_floor} { repair_timing -setup -skip_last_gasp -setup_margin $setup_floor }
recover_off_reset_trees $recover_setup_margin $recover_eco_pins $recover_eco_margin
repair_design
repair_timing -hold -hold_margin $repair_hold_margin
end_routed_repair $out repair
report_routed "repaired"

# Balance again on the repaired layout's extraction
# The balancing reads new buffers and their nets without extracted wires,
# so the spread can come out wider than it read. Each pass starts from the
# last one's extraction.
set spread [clock_spread clk]
puts [format "repair: repaired, clk registers spread over %.3f ns at the slow corner" $spread]
set balance_pass 0
while {$spread > $clock_balance_limit && $balance_pass < $clock_balance_passes} {
    incr balance_pass
    begin_routed_repair
    balance_clock_leaves clk $clock_balance_window $clock_balance_step $clock_balance_rounds
    restore_sram_lead clk
    # The hold cells of the last pass were sized against the tree before this
    # balancing, so they are taken out and the repair puts back what it needs.
    set pass_hold_cells [lmap inst [get_cells -quiet hold*] { get_full_name $inst }]
    if {[llength $pass_hold_cells]} { remove_buffers {*}$pass_hold_cells }
    puts "repair: balance pass $balance_pass, [llength $pass_hold_cells] hold cells taken out"
    repair_timing -hold -hold_margin $repair_hold_margin
    end_routed_repair $out balance
    report_routed "balanced"
    set spread [clock_spread clk]
    puts [format "repair: balanced, pass %d, clk registers spread over %.3f ns at the slow corner" $balance_pass $spread]
}
