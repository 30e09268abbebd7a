# Spare cells of qiu

source flow/load.tcl
read_libraries
read_db $::env(IN)
set out $::env(OUT)
set block [ord::get_db_block]

# Find the core, the macros with their halos and the keep-out
proc microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
set core_box [microns [$block getCoreArea]]
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lassign [microns $halo] left bottom right top
        set x0 [expr {$x0 - $left}]
        set y0 [expr {$y0 - $bottom}]
        set x1 [expr {$x1 + $right}]
        set y1 [expr {$y1 + $top}]
    }
    lappend obstacles [list $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] { lappend obstacles [microns [$blockage getBBox]] }
puts "spares: core [format {%.2f %.2f %.2f %.2f} {*}$core_box], [llength $obstacles] macro halos and blockages"

# Test a cluster point
# The clearance along x covers half a row of the cluster's cells.
proc legal {x y} {
    global core_box obstacles spare_clearance
    lassign $spare_clearance along_x along_y
    lassign $core_box x0 y0 x1 y1
    if {$x - $along_x < $x0 || $x + $along_x > $x1 || $y - $along_y < $y0 || $y + $along_y > $y1} { return 0 }
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x + $along_x > $x0 && $x - $along_x < $x1 && $y + $along_y > $y0 && $y - $along_y < $y1} { return 0 }
    }
    return 1
}

# Lay the grid over the core
# Every other line is shifted by half a pitch and holds one point more, kept
# inside the core.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $spare_line_pitch))}]
set origin_x [expr {$core_x0 + ($core_x1 - $core_x0 - ($columns - 1) * $spare_pitch) / 2.0}]
set origin_y [expr {$core_y0 + ($core_y1 - $core_y0 - ($lines - 1) * $spare_line_pitch) / 2.0}]
set grid {}
for {set line 0} {$line < $lines} {incr line} {
    set y [expr {$origin_y + $line * $spare_line_pitch}]
    set shift [expr {$line % 2 ? $spare_pitch / 2.0 : 0.0}]
    for {set column 0} {$column < $columns + ($line % 2)} {incr column} {
        set x [expr {min($core_x1, max($core_x0, $origin_x - $shift + $column * $spare_pitch))}]
        lappend grid [list [llength $grid] $x $y]
    }
}

# Sample the standard-cell area
# Every third row is sampled every 10 um. Each sample belongs to the cell
# of its nearest grid point.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set samples {}
foreach row [$block getRows] {
    lassign [microns [$row getBBox]] x0 y0 x1 y1
    if {int(round(($y0 - $core_y0) / $row_height)) % 3} continue
    set y [expr {($y0 + $y1) / 2.0}]
    for {set x [expr {$x0 + 5.0}]} {$x < $x1} {set x [expr {$x + 10.0}]} {
        set nearest 0
        set nearest_distance 1e9
        foreach point $grid {
            lassign $point index px py
            set distance [expr {hypot($x - $px, $y - $py)}]
            if {$distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        lappend square($nearest) $x $y
        lappend samples $x $y
    }
}
puts "spares: grid of [llength $grid] points in $lines lines, $spare_pitch um apart along a line and $spare_line_pitch um between lines, [expr {[llength $samples] / 2}] samples of the standard-cell area"

# Measure reach in a straight line
proc reach {x y points} {
    set best 1e9
    foreach {px py} $points {
        set distance [expr {hypot($x - $px, $y - $py)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}

# Keep the grid points that are legal
set clusters {}
set pending {}
foreach point $grid {
    lassign $point index x y
    if {[legal $x $y]} { lappend clusters $x $y } else { lappend pending $point }
}
set on_grid [expr {[llength $clusters] / 2}]

# Drop or move the others
# A grid point on a macro, its halo or the keep-out is dropped when every
# sample of its square is already within reach of a cluster. Otherwise it
# moves to the nearest legal point, ring by ring, from which the square's
# samples are all within reach. Where no point within a pitch does that, it
# takes the one that leaves the shortest reach.
set moved 0
set dropped 0
set step 5.0
foreach entry $pending {
    lassign $entry index grid_x grid_y
    set reaches {}
    set worst 0.0
    set points [expr {[info exists square($index)] ? $square($index) : {}}]
    foreach {x y} $points {
        set distance [reach $x $y $clusters]
        lappend reaches $distance
        set worst [expr {max($worst, $distance)}]
    }
    if {![llength $points]} {
        incr dropped
        puts [format "spares: grid point %.1f %.1f dropped, its square has no standard-cell area" $grid_x $grid_y]
        continue
    }
    if {$worst <= $spare_reach} {
        incr dropped
        puts [format "spares: grid point %.1f %.1f dropped, its square is within %.1f um of other clusters" $grid_x $grid_y $worst]
        continue
    }
    set best {}
    set best_worst 1e9
    for {set ring 1} {$ring * $step <= $spare_pitch && $best_worst > $spare_reach} {incr ring} {
        set radius [expr {$ring * $step}]
        set candidates {}
        for {set offset -$ring} {$offset <= $ring} {incr offset} {
            set along [expr {$offset * $step}]
            foreach {dx dy} [list $along -$radius $along $radius -$radius $along $radius $along] {
                lappend candidates [list [expr {hypot($dx, $dy)}] [expr {$grid_x + $dx}] [expr {$grid_y + $dy}]]
            }
        }
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance x y
            if {![legal $x $y]} continue
            set candidate_worst 0.0
            foreach {sx sy} $points reached $reaches {
                set candidate_worst [expr {max($candidate_worst, min($reached, hypot($sx - $x, $sy - $y)))}]
            }
            if {$candidate_worst < $best_worst} {
                set best [list $x $y $distance]
                set best_worst $candidate_worst
                if {$best_worst <= $spare_reach} break
            }
        }
    }
    lassign $best x y distance
    lappend clusters $x $y
    incr moved
    puts [format "spares: grid point %.1f %.1f moved %.1f um to %.1f %.1f, its square within %.1f um" $grid_x $grid_y $distance $x $y $best_worst]
}

# Add clusters where the standard-cell area is still out of reach
# The sample farthest from every cluster gets a cluster at the legal point
# within reach of it that brings the most samples within reach.
set added 0
set fine_step 2.0
while {1} {
    set outside {}
    set worst 0.0
    foreach {x y} $samples {
        set distance [reach $x $y $clusters]
        if {$distance <= $spare_reach} continue
        lappend outside $x $y
        if {$distance > $worst} {
            set worst $distance
            set far [list $x $y]
        }
    }
    if {![llength $outside]} break
    lassign $far far_x far_y
    set best {}
    set best_count 0
    for {set dx [expr {-$spare_reach}]} {$dx <= $spare_reach} {set dx [expr {$dx + $fine_step}]} {
        for {set dy [expr {-$spare_reach}]} {$dy <= $spare_reach} {set dy [expr {$dy + $fine_step}]} {
            if {hypot($dx, $dy) > $spare_reach} continue
            set x [expr {$far_x + $dx}]
            set y [expr {$far_y + $dy}]
            if {![legal $x $y]} continue
            set count 0
            foreach {sx sy} $outside { if {hypot($sx - $x, $sy - $y) <= $spare_reach} { incr count } }
            if {$count > $best_count} {
                set best [list $x $y]
                set best_count $count
            }
        }
    }
    if {![llength $best]} { error [format "spares: no legal point within reach of %.1f %.1f" $far_x $far_y] }
    lappend clusters {*}$best
    incr added
    puts [format "spares: cluster added at %.1f %.1f for %d samples out of reach" {*}$best $best_count]
}

# Measure the reach of the clusters
set worst 0.0
foreach {x y} $samples { set worst [expr {max($worst, [reach $x $y $clusters])}] }
set cluster_count [expr {[llength $clusters] / 2}]
puts [format "spares: %d clusters, %d on the grid, %d moved, %d dropped, %d added, every sample within %.1f um (rule %.1f um)" \
    $cluster_count $on_grid $moved $dropped $added $worst $spare_reach]

# Number the clusters from the south-west
set points {}
foreach {x y} $clusters { lappend points [list $x $y [expr {int(round(($y - $origin_y) / $spare_line_pitch))}]] }
set points [lsort -integer -index 2 [lsort -real -index 0 $points]]

# Find the clusters nearest the hclk pin
set pin_box [[$block findBTerm hclk] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set by_distance {}
set index 0
foreach point $points {
    lassign $point x y
    lappend by_distance [list [expr {hypot($x - $pin_x, $y - $pin_y)}] $index]
    incr index
}
set hclk_clusters [lmap entry [lrange [lsort -real -index 0 $by_distance] 0 [expr {$spare_hclk_clusters - 1}]] { lindex $entry 1 }]

# Trace a reset pin back to its root
# Buffers and inverters are passed, and the inversions counted. The root's
# driver is returned too, or "" for a port.
proc reset_root {net} {
    set inversions 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return [list $net $inversions ""] }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$driver findITerm A] getNet]
            incr inversions
        } else {
            return [list $net $inversions $master]
        }
    }
}

# Find the core's synchronized reset
# The root that most flops' resets come from, behind buffers and inverter
# pairs, is the core reset synchronizer. Ports and tie cells are left out,
# since flops without a reset have theirs tied high. Each core-clock spare takes the reset
# net of the nearest flop on that root.
set reset_loads {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lassign [reset_root [$iterm getNet]] root inversions driver
    if {$inversions % 2 || $driver eq "" || [string match sg13g2_tie* $driver]} continue
    lassign [$inst getLocation] x y
    dict incr root_count [$root getName]
    dict lappend reset_loads [$root getName] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$iterm getNet]]
}
set core_reset [lindex [lsort -integer -stride 2 -index 1 -decreasing $root_count] 0]
set core_reset_loads [dict get $reset_loads $core_reset]
puts "spares: the core's synchronized reset is $core_reset, which [dict get $root_count $core_reset] flops take"
proc nearest_reset {x y} {
    global core_reset_loads
    set best ""
    set best_distance 1e9
    foreach entry $core_reset_loads {
        lassign $entry fx fy net
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Find the nets of the clocks, the fabric reset and scan enable
# Spare flops hang on the clock port nets, from which the tree is built.
set clock_net(flop) [[$block findBTerm clk] getNet]
set clock_net(hclk_flop) [[$block findBTerm hclk] getNet]
set fabric_reset [[$block findBTerm hresetn] getNet]
set enable_net [[$block findBTerm scan_en] getNet]

# Find a row for a cell
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        lassign [microns [$row getBBox]] x0 y0 x1 y1
        if {$y >= $y0 - 0.01 && $y < $y1 - 0.01 && $x >= $x0 && $x < $x1} { return $row }
    }
    return ""
}

# Make a cell
proc spare_cell {name master_name} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    if {$inst eq "NULL"} { error "spares: cannot make $name of $master_name" }
    return $inst
}

# Build each cluster
set file [open $out.clusters w]
puts $file "# cluster x y cells"
set total 0
set index 0
foreach point $points {
    lassign $point x y
    set id [format %02d $index]
    set cells {}
    set low_pins {}
    set high_pins {}

    # Make the gates and flops
    set kit $spare_cells
    if {$index in $hclk_clusters} {
        foreach {kind master_name count levels} $spare_cells {
            if {$kind eq "flop"} { lappend kit hclk_flop $master_name $spare_hclk_flops $levels }
        }
    }
    foreach {kind master_name count levels} $kit {
        for {set number 0} {$number < $count} {incr number} {
            set inst [spare_cell spare_${id}_$kind$number $master_name]
            lappend cells $inst
            foreach {pin level} $levels {
                if {$level} { lappend high_pins [$inst findITerm $pin] } else { lappend low_pins [$inst findITerm $pin] }
            }
            if {[$inst findITerm CLK] eq "NULL"} continue
            [$inst findITerm CLK] connect $clock_net($kind)
            [$inst findITerm SCE] connect $enable_net
            [$inst findITerm RESET_B] connect [expr {$kind eq "flop" ? [nearest_reset $x $y] : $fabric_reset}]
        }
    }

    # Tie the inputs
    # Each tie cell takes as many inputs as the fanout limit allows.
    foreach {kind pins pin_name} [list tielo $low_pins L_LO tiehi $high_pins L_HI] {
        for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
            set number [expr {$first / $spare_tie_fanout}]
            set tie [spare_cell spare_${id}_$kind$number sg13g2_$kind]
            lappend cells $tie
            set net [odb::dbNet_create $block spare_${id}_[expr {$kind eq "tielo" ? "low" : "high"}]$number]
            [$tie findITerm $pin_name] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
        }
    }

    # Keep repairs off the gates, ties and diodes
    # The flops stay free, so that the tree builder takes their clock pins.
    foreach inst $cells {
        if {[$inst findITerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
    }

    # Place the cells in rows around the point
    # The widest go first, each into the shortest row. The legalizer later
    # settles them among the placed cells.
    set widths {}
    foreach inst $cells { lappend widths [list [ord::dbu_to_microns [[$inst getMaster] getWidth]] $inst] }
    for {set row 0} {$row < $spare_rows} {incr row} { set filled($row) {} ; set length($row) 0.0 }
    foreach entry [lsort -real -decreasing -index 0 $widths] {
        set shortest 0
        for {set row 1} {$row < $spare_rows} {incr row} {
            if {$length($row) < $length($shortest)} { set shortest $row }
        }
        lappend filled($shortest) [lindex $entry 1]
        set length($shortest) [expr {$length($shortest) + [lindex $entry 0]}]
    }
    set centre_row [row_at $x $y]
    if {$centre_row eq ""} { error "spares: cluster $id at $x $y lies on no row" }
    set centre_y [ord::dbu_to_microns [[$centre_row getBBox] yMin]]
    for {set row 0} {$row < $spare_rows} {incr row} {
        set offset [expr {($row + 1) / 2 * ($row % 2 ? 1 : -1)}]
        set row_y [expr {$centre_y + $offset * $row_height}]
        set place_row [row_at $x [expr {$row_y + 0.1}]]
        if {$place_row eq ""} { error "spares: cluster $id has no row at y $row_y" }
        set site_width [ord::dbu_to_microns [[$place_row getSite] getWidth]]
        set row_x0 [ord::dbu_to_microns [[$place_row getBBox] xMin]]
        set cell_x [expr {$row_x0 + $site_width * round(($x - $length($row) / 2.0 - $row_x0) / $site_width)}]
        foreach inst $filled($row) {
            $inst setOrient [$place_row getOrient]
            $inst setLocation [ord::microns_to_dbu $cell_x] [ord::microns_to_dbu $row_y]
            $inst setPlacementStatus PLACED
            set cell_x [expr {$cell_x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
        }
    }

    # Record the cluster
    puts $file [format "%s %.2f %.2f %s" $id $x $y [join [lmap inst $cells { $inst getName }]]]
    incr total [llength $cells]
    incr index
}
close $file

# Count the kinds
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_([a-z_]+?)\d+$} [$inst getName] -> kind]} { dict incr kinds $kind }
}
puts "spares: $total cells in $cluster_count clusters ([join [lmap {kind count} $kinds { list $kind $count }] {, }])"
puts "spares: hclk flops in clusters [join [lmap index $hclk_clusters { format %02d $index }] {, }], nearest the hclk pin"

# Save the design with its spares
global_connect
write_db $out.odb
