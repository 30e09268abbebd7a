# Sizing recovery of qiu

# Recover area and power off the critical paths
# The session times the functional mode only. Scan shift times the reset
# trees from the ports against an 8.0 ns bound, where they have the least
# slack, so every buffer and inverter ahead of a reset pin is kept as it is.
# Every cell is recovered to the metal ECO's larger margin first, and the
# cells ahead of the ECO's pins are then kept while the rest goes further.
# Find the logic cells ahead of some pins, back to registers, macros and ports
proc logic_ahead_of {pins} {
    set registers {}
    foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
    set found {}
    set seen {}
    set pending $pins
    while {[llength $pending]} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        if {$driver eq ""} continue
        set inst [$driver instance]
        set name [get_full_name $inst]
        if {[dict exists $seen $name] || [dict exists $registers $name]} continue
        dict set seen $name 1
        if {[string match RM_* [get_property $inst ref_name]]} continue
        lappend found $inst
        lappend pending {*}[get_pins -of_objects $inst -filter "direction==input"]
    }
    return $found
}

proc recover_off_reset_trees {margin eco_pins eco_margin} {
    set kept {}
    set pending [get_pins -quiet -of_objects [all_registers] -filter "lib_pin_name==RESET_B"]
    set seen {}
    while {[llength $pending]} {
        set pin [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        if {$driver eq ""} continue
        set inst [$driver instance]
        set name [get_full_name $inst]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {![regexp {^sg13g2_(buf|inv)_} [get_property $inst ref_name]]} continue
        lappend kept $inst
        lappend pending [get_pins -of_objects $inst -filter "direction==input"]
    }
    set_dont_touch $kept
    puts "repair: [llength $kept] reset tree cells kept from recovery"

    # Recover every cell to the ECO's margin, then the rest to the smaller one
    repair_timing -recover_power 100 -setup_margin $eco_margin
    set eco_kept [logic_ahead_of [get_pins $eco_pins]]
    set_dont_touch $eco_kept
    puts "repair: [llength $eco_kept] cells ahead of the metal ECO's pins kept at a $eco_margin ns margin"
    repair_timing -recover_power 100 -setup_margin $margin
    unset_dont_touch $eco_kept
    unset_dont_touch $kept
}
