# Repair and detailed placement of qiu

source flow/load.tcl
read_stage $::env(IN) $::env(SDC)
set out $::env(OUT)

# Set cells and layers for repair
set_dont_use $place_dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $routing_layer_bottom-$routing_layer_top

# Give the SRAM clock pins their planned lead
model_sram_clock_lead

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Share tie cells
# Repairs give every tied pin a tie cell of its own (2,144 in route 7, most of
# them on the resets of flops that have none). Pins of one level within reach
# of a first cell take that cell, up to the fanout limit, and the others go.
# Shared ties are kept from the repairs, which would part them again. Spare
# ties and ties of ports stay as they are.
set block [ord::get_db_block]
set tie_sets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] || [string match spare_* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$inst getLocation] x y
    dict lappend tie_sets $master [list $inst $net $x $y]
}
set reach [ord::microns_to_dbu $tie_share_reach]
set ties_before 0
set ties_after 0
dict for {master ties} $tie_sets {
    incr ties_before [llength $ties]
    set ties [lsort -integer -index 2 $ties]
    set taken [lrepeat [llength $ties] 0]
    for {set first 0} {$first < [llength $ties]} {incr first} {
        if {[lindex $taken $first]} continue
        lset taken $first 1
        incr ties_after
        lassign [lindex $ties $first] keeper keeper_net keeper_x keeper_y
        set loads [expr {[llength [$keeper_net getITerms]] - 1}]
        for {set other [expr {$first + 1}]} {$other < [llength $ties] && $loads < $tie_fanout} {incr other} {
            if {[lindex $taken $other]} continue
            lassign [lindex $ties $other] inst net x y
            if {$x - $keeper_x > $reach} break
            if {abs($y - $keeper_y) > $reach} continue
            set pins [lmap iterm [$net getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]
            if {$loads + [llength $pins] > $tie_fanout} continue
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $keeper_net
            }
            incr loads [llength $pins]
            lset taken $other 1
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        if {$loads > 1} {
            $keeper setDoNotTouch 1
            $keeper_net setDoNotTouch 1
        }
    }
}
puts "detail: $ties_before tie cells shared as $ties_after"

# Repair setup on placement wires
repair_timing -setup -skip_last_gasp
puts "detail: [restore_spare_cells] resized spare cells put back"

# Legalize
detailed_placement
global_connect
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out.odb
write_def $out.def
write_verilog $out.v
