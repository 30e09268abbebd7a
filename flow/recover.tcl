# Sizing recovery of qiu

# Recover area and power off the critical paths
# The session times the functional mode only. Scan shift times the reset
# trees from the ports against an 8.0 ns bound, where they have the least
# slack, so every buffer and inverter ahead of a reset pin is kept as it is.
proc recover_off_reset_trees {margin} {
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
    repair_timing -recover_power 100 -setup_margin $margin
    unset_dont_touch $kept
}
