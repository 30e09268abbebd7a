# Scan flop swap of qiu

source flow/load.tcl
read_libraries
read_db $::env(IN)
set out $::env(OUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable_net
}

# Swap every flop for its scan twin
# Each twin has the pins of the plain flop plus SCD and SCE, so the instance
# is made anew under its own name. SCE joins scan_en now, and SCD waits for
# the stitch by location after placement.
set twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $twins $master_name]} {
        set instance_name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $instance_name]
        foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
        incr swapped
    } elseif {![string match sg13g2_sdf* $master_name]} {
        continue
    } else {
        incr kept
    }
    [$inst findITerm SCE] connect $enable_net
}
puts "scan swap: $swapped flops swapped, $kept already scan flops"

# Leave no plain flop behind
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![string match *lgcp* [$master getName]] && ![$master isBlock]} {
        error "scan swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}

# Save the swapped design
write_db $out.odb
