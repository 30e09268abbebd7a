# Hold cells of qiu by cause

source flow/load.tcl
read_stage $::env(IN) $::env(SDC)
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set out $::env(OUT)
set scene [expr {[info exists ::env(SCENE)] ? $::env(SCENE) : "fast"}]

# Read the extraction at each corner's capacitance
# The scaled copies go beside the outputs, since the layout's folder may be
# read-only.
set spef_file [open $::env(SPEF)]
set nominal [read $spef_file]
close $spef_file
set factors [expr {[info exists signoff_corner_extraction] ? $signoff_corner_extraction : [lmap corner $corner_names { list $corner 1.0 }]}]
foreach {corner factor} [concat {*}$factors] {
    if {[regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $factor PF" scaled] != 1} {
        error "hold cells: $::env(SPEF) has no capacitance unit of 1 PF"
    }
    set spef_file [open $out.$corner.spef w]
    puts -nonewline $spef_file $scaled
    close $spef_file
    read_spef -corner $corner $out.$corner.spef
    puts "hold cells: $corner corner reads $::env(SPEF) with capacitance times $factor"
}
unset nominal scaled

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Tell buffers and find cell pins
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# Find the endpoints that a cell's chain feeds
# Buffers and delay cells are followed forward. Each endpoint is an
# instance pin as "kind name/pin", or "port name" for an output port.
proc chain_endpoints {inst} {
    set found {}
    set seen {}
    set pending [list [[output_iterm $inst] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            if {[is_buffer $sink]} {
                lappend pending [[output_iterm $sink] getNet]
            } elseif {[[$sink getMaster] isBlock]} {
                lappend found [list macro [$sink getName]/[[$iterm getMTerm] getName]]
            } else {
                lappend found [list cell [$sink getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

# Find whether a cell's chain starts at an input port
# Buffers are followed backward to the first other driver. An input port
# buffer on the way counts as the port.
proc starts_at_port {inst} {
    set net [[input_iterm $inst] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return 1 }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} { return 0 }
        if {[regexp {^input\d+$} [$driver getName]]} { return 1 }
        set net [[input_iterm $driver] getNet]
    }
    return 0
}

# Sort the hold and delay cells by cause
set causes {scan sram port other}
foreach cause $causes {
    set cells($cause) 0
    set area($cause) 0.0
}
set hold_area {}
set mixed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match hold* [$inst getName]] && ![string match sg13g2_dlygate* [$master getName]]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    dict set hold_area [$inst getName] $cell_area

    set kinds {}
    foreach endpoint [chain_endpoints $inst] {
        lassign $endpoint kind name
        if {$kind eq "port"} {
            lappend kinds port
        } elseif {$kind eq "macro"} {
            lappend kinds sram
        } elseif {[string match */SCD $name]} {
            lappend kinds scan
        } else {
            lappend kinds other
        }
    }
    if {![llength $kinds]} { error "hold cells: [$inst getName] drives no endpoint" }
    if {[llength [lsort -unique $kinds]] > 1} { incr mixed }

    # A chain from an input port counts under ports even where it ends on a
    # scan input, since a restitch cannot take it out.
    if {[starts_at_port $inst] || "port" in $kinds} {
        set cause port
    } elseif {"scan" in $kinds} {
        set cause scan
    } elseif {"sram" in $kinds} {
        set cause sram
    } else {
        set cause other
    }
    incr cells($cause)
    set area($cause) [expr {$area($cause) + $cell_area}]
}

# Report the causes
set labels {scan "scan links" sram "SRAM inputs" port "ports" other "other"}
set results [open $out.csv w]
puts $results "cause,cells,area_um2"
set total_cells 0
set total_area 0.0
foreach cause $causes {
    puts [format "hold cells: %-12s %6d cells %10.1f um2" [dict get $labels $cause] $cells($cause) $area($cause)]
    puts $results [format "%s,%d,%.2f" $cause $cells($cause) $area($cause)]
    incr total_cells $cells($cause)
    set total_area [expr {$total_area + $area($cause)}]
}
puts [format "hold cells: %-12s %6d cells %10.1f um2, %d of them feed endpoints of more than one cause" \
    all $total_cells $total_area $mixed]
puts $results [format "all,%d,%.2f" $total_cells $total_area]
close $results

# Time every scan input at the hold corner
set scan_pins [get_pins -hierarchical */SCD]
set ends [find_timing_paths -path_delay min -to $scan_pins -scenes $scene -group_path_count 1000000 -endpoint_path_count 1]
puts "hold cells: [llength $scan_pins] scan inputs, [llength $ends] timed at the $scene corner"
if {![llength $ends]} { error "hold cells: no scan input is timed" }

# Measure each link without its hold cells
# The skew is the capture clock's arrival less the reconvergence pessimism,
# less the launch clock's early arrival, so that the slack at zero skew is
# the slack plus the skew. Only the cells' own delays are taken out, and the
# wire between them stays.
set links {}
set port_starts 0
foreach end $ends {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
        incr port_starts
        continue
    }
    set clock_pin ""
    foreach pin [get_pins -of_objects [get_property $start instance]] {
        if {[get_property $pin is_register_clock]} { set clock_pin $pin }
    }
    if {$clock_pin eq ""} { error "hold cells: [get_full_name $start] has no clock pin" }
    set clock [get_name [get_property $end startpoint_clock]]
    with_output_to_variable text { report_arrival -scene $scene -digits 5 $clock_pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> launch]} {
        error "hold cells: no rising $clock arrival at [get_full_name $clock_pin] in '$text'"
    }
    set capture [expr {([$end target_clk_arrival] + [$end check_crpr]) * 1e9}]
    set skew [expr {$capture - $launch}]

    set cell_delay 0.0
    set cell_names {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst_name [string map {\\ {}} [get_full_name [get_property $pin instance]]]
        if {$previous ne "" && [dict exists $hold_area $inst_name] && [get_property $pin direction] eq "output"} {
            set cell_delay [expr {$cell_delay + $arrival - $previous}]
            lappend cell_names $inst_name
        }
        set previous $arrival
    }
    set slack [get_property $end slack]
    lappend links [list [string map {\\ {}} [get_full_name [get_property $end endpoint]]] $slack $cell_delay $skew $cell_names]
}
puts "hold cells: [llength $links] links between flops, $port_starts scan inputs fed from ports"
if {![llength $links]} { error "hold cells: no link between flops is timed" }

# Give the range of bare slack at zero skew and of skew
set zero_skew [lmap link $links { expr {[lindex $link 1] - [lindex $link 2] + [lindex $link 3]} }]
set skews [lmap link $links { lindex $link 3 }]
puts [format "hold cells: slack without hold cells at zero skew %.3f to %.3f ns, skew %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$zero_skew] [tcl::mathfunc::max {*}$zero_skew] \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]

# Count the links under each floor
set floors [expr {[info exists ::env(HOLD_FLOORS)] ? $::env(HOLD_FLOORS) : {0.15 0.12}}]
set details [open ${out}_links.csv w]
puts $details "endpoint,slack_ns,hold_cell_delay_ns,skew_ns,hold_cells,[join [lmap floor $floors { format floor_%s $floor }] ,]"
set summary [open ${out}_floors.csv w]
puts $summary "floor_ns,class,links,hold_cells,hold_cell_area_um2"
set classes {clear skew cells}
foreach floor $floors {
    foreach class $classes {
        set count($floor,$class) 0
        set held($floor,$class) 0
        set held_area($floor,$class) 0.0
    }
}
foreach link $links {
    lassign $link endpoint slack cell_delay skew cell_names
    set bare [expr {$slack - $cell_delay}]
    set row [list $endpoint [format %.4f $slack] [format %.4f $cell_delay] [format %.4f $skew] [llength $cell_names]]
    foreach floor $floors {
        if {$bare >= $floor} {
            set class clear
        } elseif {$bare + $skew >= $floor} {
            set class skew
        } else {
            set class cells
        }
        incr count($floor,$class)
        incr held($floor,$class) [llength $cell_names]
        foreach name $cell_names {
            set held_area($floor,$class) [expr {$held_area($floor,$class) + [dict get $hold_area $name]}]
        }
        lappend row $class
    }
    puts $details [join $row ,]
}
close $details

# Report the link counts
set class_labels {clear "meet it bare" skew "skew-held" cells "cell-held"}
foreach floor $floors {
    foreach class $classes {
        puts [format "hold cells: floor %.3f ns  %-12s %5d links, %5d hold cells, %9.1f um2" \
            $floor [dict get $class_labels $class] $count($floor,$class) $held($floor,$class) $held_area($floor,$class)]
        puts $summary [format "%s,%s,%d,%d,%.2f" $floor $class $count($floor,$class) $held($floor,$class) $held_area($floor,$class)]
    }
}
close $summary
file delete {*}[lmap {corner factor} [concat {*}$factors] { format %s.%s.spef $out $corner }]
puts "hold cells: wrote $out.csv, ${out}_floors.csv and ${out}_links.csv"
