# Clock leaf balancing on the routed qiu

# Find the clock arrival of each register
# The figure is the middle of the early and late arrival of the rising edge
# at the slow corner, as the clock report reads it.
proc leaf_arrivals {clock} {
    set leaves {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property $pin lib_pin_name] ne "CLK"} continue
        with_output_to_variable text {report_arrival -scene slow -digits 5 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        set leaf [get_full_name [$driver instance]]
        set arrival [expr {($early + $late) / 2.0}]
        if {[dict exists $leaves $leaf]} {
            lassign [dict get $leaves $leaf] low high
            dict set leaves $leaf [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
        } else {
            dict set leaves $leaf [list $arrival $arrival]
        }
    }
    return $leaves
}

# Measure the spread of a clock's register arrivals
proc clock_spread {clock} {
    set leaves [leaf_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[lmap {leaf span} $leaves { lindex $span 1 }]]
    set earliest [tcl::mathfunc::min {*}[lmap {leaf span} $leaves { lindex $span 0 }]]
    expr {$latest - $earliest}
}

# Find the clock input of a tree cell
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

# Span the registers below each tree cell
# Each register's arrival is carried up through the buffers and clock gates
# that drive it, up to the root of the register tree.
proc subtree_spans {leaves root} {
    set block [ord::get_db_block]
    set spans {}
    dict for {leaf span} $leaves {
        lassign $span low high
        set name $leaf
        while {$name ne $root} {
            if {[dict exists $spans $name]} {
                lassign [dict get $spans $name] below above
                dict set spans $name [list [expr {min($below, $low)}] [expr {max($above, $high)}]]
            } else {
                dict set spans $name [list $low $high]
            }
            set input [clock_input [$block findInst $name]]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL"} break
            set name [[$driver getInst] getName]
        }
    }
    return $spans
}

# Put a buffer ahead of a tree cell
# The buffer is a quarter of the cell's drive, so that each step adds about
# the same delay whatever the size of the cell behind it.
proc delay_tree_cell {inst name} {
    set block [ord::get_db_block]
    set input [clock_input $inst]
    set feed [$input getNet]
    set net [odb::dbNet_create $block ${name}_clock]
    set master $::clock_balance_cell
    if {[regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive] && $drive >= 8} {
        set master sg13g2_buf_[expr {$drive / 4}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
}

# Delay the early branches
# The tree is balanced on estimated wires, and the routed wires of its upper
# nets go round the SRAM rows, which spreads the registers' arrivals. From the
# register root down, a branch whose earliest register arrives more than the
# window before the latest register gets a buffer ahead of it, where its own
# latest register stays inside the window. Otherwise its branches are tried
# in turn. One buffer high in the tree then serves every leaf below it.
proc balance_clock_leaves {clock window step rounds} {
    set block [ord::get_db_block]
    set root clk_register_root
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set leaves [leaf_arrivals $clock]
        set latest [tcl::mathfunc::max {*}[lmap {leaf span} $leaves { lindex $span 1 }]]
        set earliest [tcl::mathfunc::min {*}[lmap {leaf span} $leaves { lindex $span 0 }]]
        puts [format "clock balance: round %d, %s registers from %.3f to %.3f ns, spread %.3f ns" $round $clock $earliest $latest [expr {$latest - $earliest}]]
        set spans [subtree_spans $leaves $root]
        set pending [list [[$block findInst $root] findITerm X]]
        set delayed 0
        while {[llength $pending]} {
            set output [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set name [[$iterm getInst] getName]
                if {![dict exists $spans $name]} continue
                lassign [dict get $spans $name] low high
                if {$low >= $latest - $window} continue
                if {$high + 1.5 * $step <= $latest} {
                    delay_tree_cell [$iterm getInst] ${name}_balance_$round
                    incr delayed
                } else {
                    set below [[$iterm getInst] getFirstOutput]
                    if {$below ne "NULL" && [$below getNet] ne "NULL"} { lappend pending $below }
                }
            }
        }
        incr added $delayed
        if {!$delayed} break
    }
    puts "clock balance: $added buffers ahead of early branches"
    return $added
}

# Keep the SRAM lead on the routed layout
# Routed wires made the register tree about 0.14 ns faster than its estimate
# and the SRAM branch about 0.05 ns, so the lead falls under its setting and
# SRAM inputs need more hold buffers. The buffers that the clock tree stage
# put ahead of the SRAM branch come out again, the last first, while the lead
# at the slow corner is short of its setting by more than the tolerance. It
# runs after the branches are balanced, which moves the registers' mean.
# Balancing only delays early branches, so each pass raises the registers'
# mean, by about 0.17 ns in all. The routed lead has a setting of its own
# (sram_clock_lead_routed), and while the lead is over it by more than the
# tolerance a buffer goes in ahead of the SRAM branch's root, under the same
# name as the clock tree stage's.
proc mean_clock_arrival {pins clock} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene slow -digits 5 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    expr {$count ? $sum / $count : 0.0}
}
proc restore_sram_lead {clock} {
    global sram_clock_lead sram_clock_lead_tolerance sram_clock_lead_routed
    set block [ord::get_db_block]
    set register_pins [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] { expr {[get_property $pin lib_pin_name] eq "CLK" ? $pin : [continue]} }]
    set sram_pins [get_pins {*/A_CLK */B_CLK}]
    set removed 0
    set added 0
    while {1} {
        set lead [expr {[mean_clock_arrival $register_pins $clock] - [mean_clock_arrival $sram_pins $clock]}]
        puts [format "clock balance: SRAM lead %.3f ns at the slow corner" $lead]
        if {$lead > $sram_clock_lead_routed + $sram_clock_lead_tolerance} {
            if {$added >= 6} break
            set index 0
            while {[$block findInst clk_sram_delay_$index] ne "NULL"} { incr index }
            # The root, its feed and the stage's delay buffers are kept from the repairs
            set root [$block findInst clk_sram_root]
            set feed [[$root findITerm A] getNet]
            set kept [list [$root isDoNotTouch] [$feed isDoNotTouch]]
            $root setDoNotTouch 0
            $feed setDoNotTouch 0
            delay_tree_cell $root clk_sram_delay_$index
            $root setDoNotTouch [lindex $kept 0]
            $feed setDoNotTouch [lindex $kept 1]
            [$block findInst clk_sram_delay_$index] setDoNotTouch 1
            incr added
            continue
        }
        if {$added || $lead >= $sram_clock_lead - $sram_clock_lead_tolerance} break
        set delays [lsort -dictionary [lmap inst [$block getInsts] { expr {[string match clk_sram_delay_* [$inst getName]] ? [$inst getName] : [continue]} }]]
        if {![llength $delays]} break
        set inst [$block findInst [lindex $delays end]]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        foreach iterm [$output getITerms] {
            set sink [$iterm getInst]
            if {$sink eq $inst} continue
            set kept [$sink isDoNotTouch]
            $sink setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $sink setDoNotTouch $kept
        }
        $inst setDoNotTouch 0
        $output setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    puts "clock balance: $removed delay buffers taken out and $added put in ahead of the SRAM branch"
    return [expr {$removed + $added}]
}
