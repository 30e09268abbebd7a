# Metal-only ECO of qiu

source flow/load.tcl
source eco/metal_settings.tcl
set sdc $::env(SDC)
set out $::env(OUT)
read_stage $::env(IN) $sdc
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $routing_layer_bottom-$routing_layer_top

# Read the overrides of a scratch run
# A bad or forced case names a Tcl file that changes settings or rules of
# this run once the start database is read.
if {[info exists ::env(METAL_OVERRIDES)]} {
    puts "metal: overrides from $::env(METAL_OVERRIDES)"
    source $::env(METAL_OVERRIDES)
}

# Read the start parasitics
source flow/routed_eco.tcl
read_routed_spef $::env(SPEF)
foreach corner $corner_names {
    puts [format "metal: start, %s setup WNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Note every cell
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Read the gate-level change
# One instance a statement, with named connections to nets, bits or 1'b0/1'b1.
set file [open $metal_patch]
set text [regsub -all {//[^\n]*} [read $file] ""]
close $file
set gates {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {![regexp {^(sg13g2_\w+)\s+(\w+)\s*\((.*)\)$} $statement -> master name body]} continue
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()\s]+)\s*\)} $body] { dict set pins $pin $net }
    dict set gates $name [list $master $pins]
}
puts "metal: [dict size $gates] gates in $metal_patch"

# Places and nets
proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal: no instance $name" }
    return $inst
}
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return NULL
}
proc is_tie_net {net} {
    set driver [net_driver $net]
    expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}

# Trace a net back through buffers to its source
# Clock and reset trees are buffers and inverters, so a flop's clock or
# reset is named by the port or register output at the head of its tree.
# An inverter pair keeps the polarity, a single inverter does not: the
# source counts inverters, so that a clock pin behind one never matches.
proc net_source_polarity {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [list "port [$bterm getName]" $inverted] } }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return [list "undriven [$net getName]" $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} { return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted] }
        if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
    }
    error "metal: no source found within 64 buffers"
}

# Resolve the ports of the change
# Nets are read before any pin is taken over, so that a D pin's old net
# stays the old one.
set port_net {}
set port_pin {}
set flop_clock ""
set flop_reset ""
dict for {port entry} $metal_ports {
    lassign $entry kind object pin
    switch $kind {
        clock { set flop_clock [list "port $object" 0] }
        reset { set flop_reset [net_source_polarity [[[find_instance $object] findITerm $pin] getNet]] }
        net {
            set net [[[find_instance $object] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "metal: $object/$pin has no net" }
            dict set port_net $port $net
        }
        pin { dict set port_pin $port [[find_instance $object] findITerm $pin] }
        default { error "metal: port $port has an unknown kind $kind" }
    }
}
puts "metal: flops of the change take clock '[lindex $flop_clock 0]' and reset '[lindex $flop_reset 0]'"

# Find the free spares
# A gate is free while its inputs are tied and its outputs drive nothing,
# a flop while its D is tied, and a diode while its pin is open.
set free {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match $spare_pattern [$inst getName]]} continue
    incr spare_count
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match sg13g2_tie* $master_name]} continue
    set is_free 1
    if {[$master isSequential]} {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL" || ![is_tie_net $net]} { set is_free 0 }
        if {$is_free} {
            set clock [net_source_polarity [[$inst findITerm CLK] getNet]]
            set reset [net_source_polarity [[$inst findITerm RESET_B] getNet]]
            set master_name [list $master_name $clock $reset]
        }
    } else {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && ![is_tie_net $net]} { set is_free 0 }
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set is_free 0 }
        }
    }
    if {!$is_free} continue
    set cluster ""
    regexp $spare_cluster_pattern [$inst getName] -> cluster
    dict lappend free $master_name [list $inst [centre $inst] $cluster]
}
puts "metal: $spare_count spare cells, [llength [concat {*}[dict values $free]]] free"

# Place of each port of the change
proc pin_place {iterm} { centre [$iterm getInst] }
set port_places {}
dict for {port net} $port_net {
    set driver [net_driver $net]
    if {$driver ne "NULL"} { dict set port_places $port [pin_place $driver] }
}
dict for {port iterm} $port_pin { dict set port_places $port [pin_place $iterm] }

# Assign each gate to a free spare
# Gates with ports of the change go first, to the free spare of their type
# nearest the median place of those ports. The others follow, each to the
# spare nearest the median place of its placed neighbours, so that a flop
# between host logic and a far queue stays by the host. A flop must also
# have the change's clock and reset.
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count % 2} { return [lindex $values [expr {$count / 2}]] }
    expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}
proc gate_key {master} {
    if {[string match sg13g2_sdf* $master]} { return [list $master $::flop_clock $::flop_reset] }
    return $master
}
set assigned {}
set place_of {}
proc take_spare {name key index} {
    global free assigned place_of
    set candidate [lindex [dict get $free $key] $index]
    dict set free $key [lreplace [dict get $free $key] $index $index]
    dict set assigned $name [lindex $candidate 0]
    dict set place_of $name [lindex $candidate 1]
}

# Assign the groups
# The gates of a group go into one cluster, the one nearest the median
# place of the group's ports that has a free spare of every type the group
# needs, so that the wires between them stay inside the cluster.
dict for {group members} $metal_groups {
    set points {}
    set needs {}
    foreach name $members {
        if {![dict exists $gates $name]} { error "metal: group $group names no gate $name" }
        lassign [dict get $gates $name] master pins
        dict lappend needs [gate_key $master] $name
        dict for {pin net} $pins {
            if {$pin ni {CLK RESET_B} && [dict exists $port_places $net]} { lappend points [dict get $port_places $net] }
        }
    }
    if {![llength $points]} { error "metal: group $group reaches no port of the change" }
    set target [list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]]
    set best ""
    set best_distance 1e12
    set clusters [lsort -unique [lmap entry [concat {*}[dict values $free]] { lindex $entry 2 }]]
    foreach cluster $clusters {
        set fits 1
        set place {}
        dict for {key names} $needs {
            set found [expr {[dict exists $free $key] ? [llength [lsearch -all -index 2 -exact [dict get $free $key] $cluster]] : 0}]
            if {$found < [llength $names]} { set fits 0; break }
            set place [lindex [lsearch -inline -index 2 -exact [dict get $free $key] $cluster] 1]
        }
        if {!$fits} continue
        set d [distance $place $target]
        if {$d < $best_distance} { set best $cluster; set best_distance $d }
    }
    if {$best eq ""} { error "metal: no cluster has free spares for group $group" }
    dict for {key names} $needs {
        foreach name $names {
            take_spare $name $key [lsearch -index 2 -exact [dict get $free $key] $best]
        }
    }
    puts [format "metal: group %s in cluster %s, %.0f um from its ports" $group $best $best_distance]
}

# Assign the other gates
set remaining [lmap name [dict keys $gates] { expr {[dict exists $assigned $name] ? [continue] : $name} }]
while {[llength $remaining]} {
    set best ""
    set best_rank {0 0}
    foreach name $remaining {
        lassign [dict get $gates $name] master pins
        set ports {}
        set neighbours {}
        dict for {pin net} $pins {
            if {$pin in {CLK RESET_B}} continue
            if {[dict exists $port_places $net]} { lappend ports [dict get $port_places $net] }
        }
        foreach other [dict keys $assigned] {
            lassign [dict get $gates $other] - other_pins
            foreach net [dict values $pins] {
                if {![dict exists $port_places $net] && $net in [dict values $other_pins]} { lappend neighbours [dict get $place_of $other] }
            }
        }
        set rank [list [llength $ports] [llength $neighbours]]
        if {[lindex $rank 0] > [lindex $best_rank 0] || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] > [lindex $best_rank 1])} {
            set best $name
            set best_rank $rank
            set best_points [expr {[llength $ports] ? $ports : $neighbours}]
        }
    }
    if {$best eq ""} { error "metal: gates [join $remaining {, }] reach no port of the change" }
    set target [list [median [lmap point $best_points { lindex $point 0 }]] [median [lmap point $best_points { lindex $point 1 }]]]
    set key [gate_key [lindex [dict get $gates $best] 0]]
    if {![dict exists $free $key] || ![llength [dict get $free $key]]} { error "metal: no free spare of [lindex $key 0] for $best" }
    set index -1
    set nearest 1e12
    set position 0
    foreach candidate [dict get $free $key] {
        set d [distance [lindex $candidate 1] $target]
        if {$d < $nearest} { set nearest $d; set index $position }
        incr position
    }
    take_spare $best $key $index
    set remaining [lsearch -all -inline -not -exact $remaining $best]
}

# Build the nets and rewire
# A spare flop's Q net already feeds the next flop of its scan chain, so
# that net becomes the change's net and the chain stays whole.
set changed {}
proc mark {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::changed [$net getName] $net }
}
proc tie_net_near {inst value} {
    global block
    set want [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set place [centre $inst]
    set best NULL
    set nearest 1e12
    foreach tie [$block getInsts] {
        if {[[$tie getMaster] getName] ne $want || ![string match $::spare_pattern [$tie getName]]} continue
        set d [distance [centre $tie] $place]
        if {$d < $nearest} {
            set nearest $d
            foreach iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { set best [$iterm getNet] } }
        }
    }
    if {$best eq "NULL"} { error "metal: no spare $want near [$inst getName]" }
    return $best
}
global_route -start_incremental
set new_sinks {}
set net_of {}
dict for {name inst} $assigned {
    lassign [dict get $gates $name] master pins
    if {[$inst getMaster] ne [$db findMaster $master]} { error "metal: $name is not a $master" }
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal] && ![dict exists $port_net $net] && ![dict exists $port_pin $net]} {
            set current [$iterm getNet]
            if {[$inst getMaster] eq [$db findMaster $master] && [[$inst getMaster] isSequential] && $current ne "NULL"} {
                dict set net_of $net $current
            }
        }
    }
}
proc patch_net {name} {
    global net_of port_net block
    if {[dict exists $port_net $name]} { return [dict get $port_net $name] }
    if {[dict exists $net_of $name]} { return [dict get $net_of $name] }
    set net_name "eco_cw_mask_[string map {[ _ ] {}} $name]"
    set net [odb::dbNet_create $block $net_name]
    dict set net_of $name $net
    return $net
}
# A spare gate is dont_touch until the change takes it, and again after.
proc release_spare {inst} {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::released $inst
    }
}
set released {}
dict for {name inst} $assigned {
    release_spare $inst
    lassign [dict get $gates $name] master pins
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "metal: $master has no pin $pin" }
        set old [$iterm getNet]
        # Keep a flop on the clock and reset it has
        if {$pin in {CLK RESET_B}} continue
        if {$net_name in {1'b0 1'b1}} {
            set net [tie_net_near $inst [expr {$net_name eq "1'b1"}]]
        } else {
            set net [patch_net $net_name]
        }
        if {$old eq $net} continue
        if {$old ne "NULL"} {
            $iterm disconnect
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            } else {
                mark $old
            }
        }
        $iterm connect $net
        mark $net
        if {[$iterm isInputSignal]} { lappend new_sinks $iterm }
    }
}

# Hand a scan link to the change's buffer on a net over the fanout limit
set change_cells [dict values $assigned]
foreach net [lsort -unique [dict values $port_net]] {
    set net_name [$net getName]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] <= $fanout_limit} continue
    set buffers [lmap iterm $loads { expr {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]] && [lsearch -exact $change_cells [$iterm getInst]] >= 0 ? [$iterm getInst] : [continue]} }]
    set links [lmap iterm $loads { expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]} }]
    if {![llength $buffers] || ![llength $links]} {
        error "metal: $net_name takes [llength $loads] loads, over the limit of $fanout_limit, and has no scan link to hand to a buffer of the change"
    }
    set link [lindex $links 0]
    set output [[lindex $buffers 0] findITerm X]
    $link disconnect
    $link connect [$output getNet]
    mark [$output getNet]
    lappend new_sinks $link
    puts "metal: [[$link getInst] getName]/SCD moved from $net_name to [[lindex $buffers 0] getName], for a fanout of [expr {[llength $loads] - 1}]"
}

# Take over the pins that the change drives
dict for {port iterm} $port_pin {
    set old [$iterm getNet]
    mark $old
    $iterm disconnect
    set net [patch_net $port]
    $iterm connect $net
    mark $net
    lappend new_sinks $iterm
}

# Cut long wires with spare repeaters
# The sinks of a net are taken nearest first. A sink within the reach of
# the driver or of a repeater already on the net joins the nearest of them.
# A sink beyond gets a chain of spare buffers from the nearest, each the
# free one that comes nearest the sink within the reach of the last, so
# that the chain runs through the clusters on the way. A net driven by a
# cell of the layout that drives more weakly than every gate of the change
# has the shorter gate reach from its driver, since that cell was sized for
# its old loads.
set buffer_master ""
foreach key [dict keys $free] {
    if {[regexp {^sg13g2_buf_(\d+)$} $key -> size] && ($buffer_master eq "" || $size > [lindex [split $buffer_master _] end])} {
        set buffer_master $key
    }
}
set repeaters {}
# Output drive resistance of a master in the first library that has it
proc output_resistance {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "OUTPUT"} continue
        set pins [get_lib_pins -quiet */[$master getName]/[$mterm getName]]
        if {[llength $pins]} { return [get_property [lindex $pins 0] drive_resistance] }
    }
    return 0.0
}
set change_resistance 0.0
dict for {name gate} $gates {
    set change_resistance [expr {max($change_resistance, [output_resistance [[ord::get_db] findMaster [lindex $gate 0]]])}]
}
# Nets are taken shortest first, so that the long ones do not use up the
# buffers that short ones near them need.
set sinks_of {}
foreach sink $new_sinks { dict lappend sinks_of [[$sink getNet] getName] $sink }
set nets_by_length {}
dict for {net_name sinks} $sinks_of {
    set start [pin_place [net_driver [$block findNet $net_name]]]
    lappend nets_by_length [list [tcl::mathfunc::max {*}[lmap sink $sinks { distance $start [pin_place $sink] }]] $net_name]
}
foreach entry [lsort -real -index 0 $nets_by_length] {
    set net_name [lindex $entry 1]
    set sinks [dict get $sinks_of $net_name]
    set net [$block findNet $net_name]
    set driver [net_driver $net]
    if {$driver eq "NULL"} { error "metal: net $net_name has no driver" }
    set start [pin_place $driver]
    set driver_reach $repeater_reach
    if {![string match $spare_pattern [[$driver getInst] getName]] && [output_resistance [[$driver getInst] getMaster]] > $change_resistance} {
        set driver_reach $gate_reach
    }
    set taps [list [list $start $net]]
    set order [lsort -real -index 0 [lmap sink $sinks { list [distance $start [pin_place $sink]] $sink }]]
    foreach entry $order {
        set sink [lindex $entry 1]
        set end [pin_place $sink]
        set tap [lindex [lsort -real -index 0 [lmap tap $taps { list [distance [lindex $tap 0] $end] $tap }]] 0 1]
        lassign $tap here feed
        set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
        set reach [expr {$feed eq $net ? $driver_reach : $repeater_reach}]
        if {$feed ne $net && [distance $here $end] <= $reach} {
            $sink disconnect
            $sink connect $feed
            continue
        }
        if {[distance $here $end] <= $reach} continue
        set chain {}
        while {[distance $here $end] > $reach} {
            set index -1
            set best_left [distance $here $end]
            set position 0
            foreach candidate [dict get $free $buffer_master] {
                set place [lindex $candidate 1]
                if {[distance $here $place] <= $reach && [distance $place $end] < $best_left} {
                    set best_left [distance $place $end]
                    set index $position
                }
                incr position
            }
            # Where no free buffer lies within the gate reach, the gate drives
            # as far as a buffer would, and the limit checks below judge it.
            if {$index < 0 && $reach < $repeater_reach} {
                set reach $repeater_reach
                continue
            }
            if {$index < 0} { error "metal: no spare $buffer_master within $reach um of [format {(%.0f, %.0f)} {*}$here] towards $sink_name" }
            set candidate [lindex [dict get $free $buffer_master] $index]
            dict set free $buffer_master [lreplace [dict get $free $buffer_master] $index $index]
            lappend chain $candidate
            set here [lindex $candidate 1]
            set reach $repeater_reach
        }
        $sink disconnect
        foreach candidate $chain {
            set buffer [lindex $candidate 0]
            release_spare $buffer
            set input [$buffer findITerm A]
            mark [$input getNet]
            $input disconnect
            $input connect $feed
            set output [$buffer findITerm X]
            if {[$output getNet] ne "NULL"} {
                set old [$output getNet]
                $output disconnect
                if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
            }
            set feed [odb::dbNet_create $block "eco_cw_mask_repeat_[llength $repeaters]"]
            $output connect $feed
            mark $feed
            lappend taps [list [lindex $candidate 1] $feed]
            lappend repeaters [list $buffer $sink_name]
        }
        $sink connect $feed
        puts [format "metal: %d repeaters on %s towards %s, %.0f um from the driver" [llength $chain] $net_name $sink_name [distance $start $end]]
    }
}

# Keep the taken spares as they are from now on
foreach inst $released { $inst setDoNotTouch 1 }

# List every spare taken
set file [open $out.spares w]
puts $file "# spares taken by the change, with their place in um"
dict for {name inst} $assigned { puts $file [format "%s %.2f %.2f %s" [$inst getName] {*}[centre $inst] $name] }
foreach entry $repeaters { puts $file [format "%s %.2f %.2f repeater" [[lindex $entry 0] getName] {*}[centre [lindex $entry 0]]] }
close $file
foreach name [lsort -dictionary [dict keys $assigned]] {
    set inst [dict get $assigned $name]
    set place [format "(%.2f, %.2f)" {*}[centre $inst]]
    set line "metal: $name is [$inst getName] ([[$inst getMaster] getName]) at $place"
    if {[[$inst getMaster] isSequential]} {
        append line ", clock net [[[$inst findITerm CLK] getNet] getName] from [lindex [net_source_polarity [[$inst findITerm CLK] getNet]] 0]"
        append line ", reset net [[[$inst findITerm RESET_B] getNet] getName] from [lindex [net_source_polarity [[$inst findITerm RESET_B] getNet]] 0]"
    }
    puts $line
}
foreach entry $repeaters {
    lassign $entry inst sink
    puts [format "metal: repeater %s (%s) at (%.2f, %.2f) towards %s" [$inst getName] [[$inst getMaster] getName] {*}[centre $inst] $sink]
}

# Unroute the changed nets and route them
set unrouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr unrouted
}
puts "metal: [dict size $changed] nets changed, $unrouted of them unrouted"
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt -droute_end_iter 64
set violations [detailed_route_num_drvs]
puts "metal: $violations router violations"

# Check antennas on the changed nets
proc antenna_nets {names} {
    set failing {}
    foreach name $names {
        if {[[ord::get_db_block] findNet $name] eq "NULL"} continue
        set count [check_antennas -net $name]
        if {$count} { dict set failing $name $count }
    }
    return $failing
}
set failing [antenna_nets [dict keys $changed]]

# Give each failing net a spare diode
# The diode is the free one nearest the first gate pin that the antenna
# report names. Taking a spare changes only wires, where the flow's antenna
# repair would add a cell.
set diodes {}
foreach name [dict keys $failing] {
    check_antennas -net $name -report_file $out.antenna.rpt
    set file [open $out.antenna.rpt]
    set pin ""
    set gate ""
    foreach line [split [read $file] "\n"] {
        regexp {^\s*Pin:\s+(\S+)} $line -> pin
        if {$gate eq "" && $pin ne "" && [string match *VIOLATED* $line]} { set gate $pin }
    }
    close $file
    if {$gate eq ""} { error "metal: no failing pin of $name read from $out.antenna.rpt" }
    set inst [$block findInst [join [lrange [split $gate /] 0 end-1] /]]
    if {$inst eq "NULL"} { error "metal: no instance of pin $gate in the layout" }
    set place [centre $inst]
    set index -1
    set nearest 1e12
    set position 0
    foreach candidate [expr {[dict exists $free sg13g2_antennanp] ? [dict get $free sg13g2_antennanp] : {}}] {
        set d [distance [lindex $candidate 1] $place]
        if {$d < $nearest} { set nearest $d; set index $position }
        incr position
    }
    if {$index < 0} {
        puts "metal: no free spare diode for $name"
        continue
    }
    set diode [lindex [dict get $free sg13g2_antennanp] $index 0]
    dict set free sg13g2_antennanp [lreplace [dict get $free sg13g2_antennanp] $index $index]
    lappend diodes [list $diode $name $gate]
    puts [format "metal: %s fails the antenna rule at %s, %s %.0f um away takes it" $name $gate [$diode getName] $nearest]
}

# Route the diodes' nets again
if {[llength $diodes]} {
    global_route -start_incremental
    foreach entry $diodes {
        lassign $entry diode name
        set net [$block findNet $name]
        $diode setDoNotTouch 0
        foreach iterm [$diode getITerms] { if {[$iterm isInputSignal]} { $iterm connect $net } }
        $diode setDoNotTouch 1
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $out.drc.rpt -droute_end_iter 64
    set violations [detailed_route_num_drvs]
    puts "metal: $violations router violations after the diodes"
    set failing [antenna_nets [dict keys $changed]]
    set file [open $out.spares a]
    foreach entry $diodes {
        lassign $entry diode name
        puts $file [format "%s %.2f %.2f diode %s" [$diode getName] {*}[centre $diode] $name]
    }
    close $file
}
set antennas [tcl::mathop::+ 0 {*}[dict values $failing]]
puts "metal: $antennas antenna violations on the changed nets"

# Check the change's targets
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { incr added; continue }
    lassign [dict get $before $name] location orient master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    dict unset before $name
}
set removed [dict size $before]
set used [expr {[dict size $assigned] + [llength $repeaters] + [llength $diodes]}]
puts "metal: $used spares used ([dict size $assigned] gates, [llength $repeaters] repeaters, [llength $diodes] diodes), limit $metal_spare_limit"
puts "metal: $added cells added, $removed removed, $moved moved, $resized resized"
set failures {}
if {$added || $removed || $moved || $resized} { lappend failures "cells added, removed, moved or resized" }
if {$used > $metal_spare_limit} { lappend failures "$used spares over the limit of $metal_spare_limit" }
if {[dict size $changed] > $metal_net_limit} { lappend failures "[dict size $changed] nets over the limit of $metal_net_limit" }
if {$violations} { lappend failures "$violations router violations" }
if {$antennas} { lappend failures "$antennas antenna violations" }

# Time the change on extracted wires
extract_routed $out.check
foreach corner $corner_names {
    puts [format "metal: final, %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} { lappend failures "$corner corner timing" }
}

# Check slew, capacitance and fanout on the changed nets
set limit_failures 0
report_check_types -violators -max_slew -max_capacitance -max_fanout > $out.limits.rpt
set file [open $out.limits.rpt]
foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} continue
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    set pin_name [lindex [split $pin /] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL" && [dict exists $changed [$net getName]]} {
        puts "metal: limit violated on changed net [$net getName]: $line"
        incr limit_failures
    }
}
close $file
puts "metal: $limit_failures slew, capacitance and fanout violations on the changed nets"
if {$limit_failures} { lappend failures "$limit_failures limit violations" }

# Report the paths through the change
# Every end that a new wire reaches, with its worst setup and hold slack.
report_checks -path_delay max -through [get_nets eco_cw_mask_*] -format end -group_path_count 100 -endpoint_path_count 1
report_checks -path_delay min -through [get_nets eco_cw_mask_*] -format end -group_path_count 100 -endpoint_path_count 1
report_checks -path_delay max -through [get_nets eco_cw_mask_*] -fields {slew cap} -digits 3 -group_path_count 3
report_checks -path_delay min -through [get_nets eco_cw_mask_*] -digits 3 -group_path_count 3

# Stop on a miss, or save
if {[llength $failures]} {
    puts "metal: FAIL [join $failures {, }]"
    exit 1
}
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $out.v
file rename -force $out.check.spef $out.spef
puts "metal: the change is routed and saved"
