# Clock report of qiu

source flow/load.tcl
read_stage $::env(IN) $::env(SDC)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Take the extracted parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    puts "clock report: reading $::env(SPEF)"
    read_spef $::env(SPEF)
} else {
    puts "clock report: no SPEF given, wires estimated from the placement"
    estimate_parasitics -placement
}

# Take the limits
# Port registers may stand 2% of the period or 300 ps from the mean, whichever
# is wider. Any limit can be tightened from the environment.
proc limit {name default} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
set skew_limit [limit CLOCK_SKEW_LIMIT 0.3]
set port_share [limit PORT_SKEW_SHARE 0.02]
set port_floor [limit PORT_SKEW_FLOOR 0.3]
# The SRAM lead may stand 0.15 ns either side of the settings' target for
# the routed layout.
set lead_target [expr {[info exists sram_clock_lead_routed] ? $sram_clock_lead_routed : $sram_clock_lead}]
set lead_low [limit SRAM_LEAD_LOW [expr {$lead_target - 0.15}]]
set lead_high [limit SRAM_LEAD_HIGH [expr {$lead_target + 0.15}]]
set failures {}

# Read the arrival of each clock pin
# The figure is the middle of the early and late arrival of the rising edge.
proc arrivals {pins clock scene} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}
proc summary {values} {
    set list [dict values $values]
    set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    list [tcl::mathfunc::min {*}$list] $mean [tcl::mathfunc::max {*}$list]
}

# Find register clock pins
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { lappend pins $pin }
    }
    return $pins
}

# Find the registers at ports
# A port register takes the port into its data pin, or drives the port from
# its output, through buffers and inverters at most.
proc through_buffers {net direction} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set buffer [regexp {^sg13g2_(buf|inv|dlygate)} $master]
            if {$direction eq "input" && [$iterm isInputSignal]} {
                if {$buffer} {
                    lappend pending [[lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0] getNet]
                } elseif {[[$iterm getMTerm] getName] eq "D"} {
                    lappend found [$inst getName]
                }
            } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
                if {$buffer} {
                    lappend pending [[$inst findITerm A] getNet]
                } elseif {[$inst findITerm CLK] ne "NULL"} {
                    lappend found [$inst getName]
                }
            }
        }
    }
    return $found
}
proc port_register_pins {ports direction registers} {
    set block [ord::get_db_block]
    set cells {}
    foreach port $ports {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net ne "NULL"} { lappend cells {*}[through_buffers $net $direction] }
    }
    set pins {}
    foreach name [lsort -unique [string map {\\ {}} $cells]] {
        if {[dict exists $registers $name]} { lappend pins [dict get $registers $name] }
    }
    return $pins
}

set groups {
    measurement clk input {meas_result[*] meas_valid[*]}
    codeword clk output {cw_codeword[*] cw_trigger[*]}
    ahb_in hclk input {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}
    ahb_out hclk output {hrdata[*] hreadyout hresp}
}
set sram_pins [get_pins {*/A_CLK */B_CLK}]
set results [open $::env(OUT).csv w]
puts $results "corner,clock,group,pins,min_ns,mean_ns,max_ns,spread_ns,limit_ns"

foreach scene $corner_names {
    foreach clock {clk hclk} {
        set period [get_property [get_clocks $clock] period]

        # Insertion delay and skew at the registers
        set register_pins [register_clock_pins $clock]
        set register_of {}
        foreach pin $register_pins { dict set register_of [string map {\\ {}} [get_full_name [$pin instance]]] $pin }
        set registers [arrivals $register_pins $clock $scene]
        lassign [summary $registers] low mean high
        set spread [expr {$high - $low}]
        puts [format "clock report: %-4s %-4s registers %5d  insertion %.3f / %.3f / %.3f ns  skew %.3f ns (limit %.3f)" \
            $scene $clock [dict size $registers] $low $mean $high $spread $skew_limit]
        puts $results [format "%s,%s,registers,%d,%.4f,%.4f,%.4f,%.4f,%.4f" $scene $clock [dict size $registers] $low $mean $high $spread $skew_limit]
        if {$spread > $skew_limit} { lappend failures "$scene $clock register skew [format %.3f $spread] ns over [format %.3f $skew_limit]" }

        # Port registers against the mean
        set port_limit [expr {max($port_share * $period, $port_floor)}]
        foreach {group group_clock direction patterns} $groups {
            if {$group_clock ne $clock} continue
            set ports [get_ports $patterns]
            set pins [port_register_pins $ports $direction $register_of]
            set port_registers [arrivals $pins $clock $scene]
            if {![dict size $port_registers]} {
                lappend failures "$scene $group has no port registers on $clock"
                continue
            }
            lassign [summary $port_registers] port_low port_mean port_high
            set off [expr {max($port_high - $mean, $mean - $port_low)}]
            puts [format "clock report: %-4s %-4s %-11s %4d port registers  %.3f to %.3f ns, %.3f ns from the mean (limit %.3f)" \
                $scene $clock $group [dict size $port_registers] $port_low $port_high $off $port_limit]
            puts $results [format "%s,%s,%s,%d,%.4f,%.4f,%.4f,%.4f,%.4f" $scene $clock $group [dict size $port_registers] \
                $port_low $port_mean $port_high $off $port_limit]
            if {$off > $port_limit} { lappend failures "$scene $group port registers [format %.3f $off] ns from the mean, over [format %.3f $port_limit]" }
        }

        # SRAM clocks ahead of the registers
        if {$clock eq "clk"} {
            set srams [arrivals $sram_pins $clock $scene]
            lassign [summary $srams] sram_low sram_mean sram_high
            set lead [expr {$mean - $sram_mean}]
            puts [format "clock report: %-4s %-4s SRAM clocks %3d  %.3f to %.3f ns, lead on the registers %.3f ns" \
                $scene $clock [dict size $srams] $sram_low $sram_high $lead]
            puts $results [format "%s,%s,sram,%d,%.4f,%.4f,%.4f,%.4f,%.4f" $scene $clock [dict size $srams] $sram_low $sram_mean $sram_high $lead $lead_high]
            if {$scene eq "slow" && ($lead < $lead_low || $lead > $lead_high)} {
                lappend failures "SRAM clock lead [format %.3f $lead] ns at the slow corner, outside [format %.2f $lead_low] to [format %.2f $lead_high]"
            }
        }
    }
}
close $results

# Stop on any failure
foreach failure $failures { puts "clock report: FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "clock report: every clock figure within its limit"
