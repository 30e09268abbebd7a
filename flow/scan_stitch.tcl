# Scan chain stitch of qiu

source flow/load.tcl
read_libraries
read_db $::env(IN)
set out $::env(OUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Trace a clock net to its port
proc clock_port {net} {
    global clock_of
    set name [$net getName]
    if {[info exists clock_of($name)]} { return $clock_of($name) }
    set port ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *gcp* $master]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                set port [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_of($name) $port
    return $port
}

# Find where a data pin's value starts
# A register gives its clock port, an input "port" and a tie cell "constant".
# Anything else is "logic".
proc data_source {net} {
    if {$net eq "NULL"} { return constant }
    if {[llength [$net getBTerms]]} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return port } }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match sg13g2_tie* $name]} { return constant }
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match sg13g2_dlygate* $name]} {
            return [data_source [[$inst findITerm A] getNet]]
        }
        if {[$master isSequential] && [$inst findITerm CLK] ne "NULL"} {
            return [clock_port [[$inst findITerm CLK] getNet]]
        }
        return logic
    }
    return constant
}

# Sort the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $scan_chain_clocks} { error "scan stitch: [$inst getName] is clocked by '$clock'" }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}

# Order flops by location
# Flops are read in bands 60 um tall, west to east and back, so that each
# chain cut from the order covers a compact area.
proc serpentine {entries} {
    set band [ord::microns_to_dbu 60]
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Keep synchronizer first stages off chain ends
# A chain may not end on a register that takes another clock's data, a port
# or a constant, which covers the first stage of every synchronizer.
proc safe_end {inst clock} {
    expr {[data_source [[$inst findITerm D] getNet]] in [list $clock logic]}
}

# Cut each clock's order into balanced chains
set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
    set count [llength [lsearch -all -exact $scan_chain_clocks $clock]]
    set order [serpentine [dict get $flops $clock]]
    set total [llength $order]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set chain [lrange $order $first $last]
        set end [expr {[llength $chain] - 1}]
        while {$end >= 0 && ![safe_end [lindex $chain $end] $clock]} { incr end -1 }
        if {$end < 0} { error "scan stitch: no register of a $clock chain may end it" }
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
        lappend chains [list $clock $chain]
    }
}

# Give scan ports their nets
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan] }
    $iterm getNet
}

# Stitch the chains
# Chains of clk take scan_in and scan_out 0 to 6, the hclk chain takes 7.
set report [open $out.chains w]
set index 0
foreach clock [lsort -unique $scan_chain_clocks] {
    foreach entry $chains {
        lassign $entry chain_clock chain
        if {$chain_clock ne $clock} continue
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set tied [$port getNet]
        $port disconnect
        if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
        $port connect $previous
        puts $report "$index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
        puts "scan stitch: chain $index on $clock, [llength $chain] flops"
        incr index
    }
}
close $report

# Buffer scan_en as a tree of fanout eight
# Buffers and inverter pairs that placement put on scan_en are taken out
# first. The tree is then built by location, leaves first, from the same
# serpentine order, with each buffer at the middle of its group's loads.
set enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster sg13g2_buf_4]
proc enable_loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set below [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            lappend found {*}[enable_loads $below [expr {$inverted ^ [string match *inv* $master]}]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $below
        } elseif {$inverted} {
            error "scan stitch: [$inst getName] takes scan_en inverted"
        } else {
            lappend found $iterm
        }
    }
    return $found
}
set loads {}
foreach iterm [enable_loads $enable] {
    $iterm connect $enable
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
}
puts "scan stitch: scan_en reaches [llength $loads] pins"
set level 0
while {[llength $loads] > $scan_enable_fanout} {
    set order [serpentine $loads]
    set next {}
    for {set first 0} {$first < [llength $order]} {incr first $scan_enable_fanout} {
        set group [lrange $order $first [expr {$first + $scan_enable_fanout - 1}]]
        set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_[llength $next]"]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_[llength $next]"]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $enable
        lappend next [list [$buffer findITerm A] [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    puts "scan stitch: scan_en tree level $level has [llength $next] buffers"
    set loads $next
    incr level
}
# Save the stitched design
global_connect
write_db $out.odb
