# Placed timing and design checks of qiu

source flow/load.tcl
read_stage $::env(IN) $::env(SDC)
set out $::env(OUT)

# Give the SRAM clock pins their planned lead
model_sram_clock_lead

# Estimate placement wires
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $routing_layer_bottom-$routing_layer_top
estimate_parasitics -placement
set failures {}

# Report timing at both corners
foreach corner $corner_names {
    puts "report: $corner corner"
    report_checks -corner $corner -path_delay max -group_path_count 10 -format end > $out.$corner.setup_ends.rpt
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $out.$corner.setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 3 > $out.$corner.hold.rpt
    puts [format "report: %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# List unconstrained endpoints
# A pin left untimed here may be timed in the other mode, so the list is
# written out and held against the other mode's afterwards.
check_setup -verbose -unconstrained_endpoints > $out.unconstrained.rpt
set listed [open $out.unconstrained w]
foreach line [split [read [set file [open $out.unconstrained.rpt]]] "\n"] {
    if {[string match "  *" $line]} { puts $listed [string trim $line] }
}
close $file
close $listed

# Find unclocked registers and loops
check_setup -verbose -no_clock -loops -generated_clocks > $out.check_setup.rpt
set text [read [set file [open $out.check_setup.rpt]]]
close $file
if {[string trim $text] ne ""} { lappend failures "check_setup found unclocked registers or loops ($out.check_setup.rpt)" }

# Check the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro [$inst getName] is not fixed" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "report: [llength $macros] macros checked"

# Check every supply pin
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out.$net.grid.rpt} message]} {
        lappend failures "supply net $net is not connected throughout: $message"
    }
}

# Stop on any failure
if {[llength $failures]} {
    foreach failure $failures { puts "report: FAIL $failure" }
    exit 1
}
puts "report: all design checks passed"
