# Power grid of qiu

source flow/load.tcl
read_libraries
read_db $::env(IN)
set out $::env(OUT)

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join the vertical TopMetal1 straps, which are the block's
# supply pins, through via stacks. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset [expr {$topmetal1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4. Horizontal Metal5
# straps over each SRAM cross those pins and the TopMetal1 straps above.
# Metal5 straps stay off the rows because a strap over a rail blocks the
# rail's via stacks along its whole length.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build the grid
# Straps end up to a via's reach past an obstruction, so the keep-out gets a
# wider obstruction on the grid's layers while the grid is built.
set block [ord::get_db_block]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set halo [ord::microns_to_dbu 5]
set widened {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    lappend widened [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        [expr {[$keepout xMin] - $halo}] [expr {[$keepout yMin] - $halo}] [$keepout xMax] [$keepout yMax]]
}
pdngen
foreach obstruction $widened { odb::dbObstruction_destroy $obstruction }

# Block the rows that lost a rail
# The widened obstruction also cuts the Metal1 rails of the rows just below
# and beside the keep-out, so a cell placed there would have no supply. Each
# stretch of a row that lacks either rail gets a placement blockage.
proc rail_spans {net y} {
    set spans {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
            if {[$box getWireShapeType] ne "FOLLOWPIN"} continue
            if {([$box yMin] + [$box yMax]) / 2 != $y} continue
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    return [lsort -integer -index 0 $spans]
}
proc uncovered {x0 x1 spans} {
    set gaps {}
    set from $x0
    foreach span $spans {
        lassign $span low high
        if {$low > $from} { lappend gaps [list $from [expr {min($low, $x1)}]] }
        set from [expr {max($from, $high)}]
        if {$from >= $x1} break
    }
    if {$from < $x1} { lappend gaps [list $from $x1] }
    return [lmap gap $gaps { expr {[lindex $gap 1] > [lindex $gap 0] ? $gap : [continue]} }]
}
set blocked 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach net [list [$block findNet VDD] [$block findNet VSS]] {
        foreach y [list [$box yMin] [$box yMax]] {
            set spans [rail_spans $net $y]
            if {![llength $spans]} continue
            foreach gap [uncovered [$box xMin] [$box xMax] $spans] {
                odb::dbBlockage_create $block [lindex $gap 0] [$box yMin] [lindex $gap 1] [$box yMax]
                incr blocked
            }
        }
    }
}
puts "grid: $blocked row stretches without a rail blocked"

# Save the grid
write_db $out.odb
write_def $out.def
