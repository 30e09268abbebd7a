# Floorplan of qiu

source flow/load.tcl
set netlist $::env(NETLIST)
set sdc $::env(SDC)
set out $::env(OUT)

# Read the synthesized design
read_libraries
read_physical
read_verilog $netlist
link_design qiu
read_sdc $sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
# A level whose settings give a routed cell area is sized from that area
# instead of its synthesized cells times the growth.
if {[info exists routed_cell_area]} {
    set need [expr {($routed_cell_area + $macro_area) / $utilization}]
    puts [format "floorplan: cells %.0f um2 synthesized, sized for %.0f um2 routed, macros %.0f um2, needed core less keep-out %.0f um2" \
        $cell_area $routed_cell_area $macro_area $need]
} else {
    set need [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
    puts [format "floorplan: cells %.0f um2 (x%.2f after scan and repair), macros %.0f um2, needed core less keep-out %.0f um2" \
        $cell_area $cell_growth $macro_area $need]
}

# Size the die
# The usable core is the core less the part of the keep-out square (a fifth of
# the die width) that lies inside it. Core edges sit on the site grid (0.48 um
# by 3.78 um rows) at least the margin inside the die, so the die steps by six
# sites in width and by whole rows in height.
#
# The netlist of 390,141 um2 of cells and 1,023,560 um2 of macros (seven
# queues) gives a die of 2203.20 x 1470.42 um with a 440.65 um keep-out,
# against 2160 x 1440 um first estimated for six queues. The macro places
# below follow from the die: IMEM 0 at y 1254.96 to 1446.30, IMEM 1 at
# y 971.46 to 1162.80 (a 92.16 um channel), queue columns at x 732.48 and
# 1469.76 with rows at y 22.68, 241.92, 461.16 and 680.40 (82.27 um head
# channels). The queue block tops out at y 897.37 and IMEM at x 804.64, clear
# of the ECO corridor, which begins at x 1722.55 and y 989.77. These figures
# move a little with each synthesis.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $place_site]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]

# Step to the die width
# A grade that must take the base's place on the chip gives the base's die
# width as die_width, and the die then steps to that width whatever its
# netlist, by the same steps, so that every figure below comes out as the
# base's to the last digit.
set width [expr {6 * $site_width * ceil(600.0 / (6 * $site_width))}]
while {1} {
    set height [expr {$row_height * ceil($width / $aspect_ratio / $row_height)}]
    set keepout [expr {ceil($width * $keepout_share * 100) / 100.0}]
    set usable [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - ($keepout - $margin_x) * ($keepout - $margin_y)}]
    if {[info exists die_width] ? $width >= $die_width - 0.01 : $usable >= $need} break
    set width [expr {$width + 6 * $site_width}]
}
puts [format "floorplan: die %.2f x %.2f um, keep-out %.2f um square, usable core %.0f um2" $width $height $keepout $usable]

# Make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] \
    -site $place_site
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the core edges and the macros
set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$height - $margin_y}]
set core_right [expr {$width - $margin_x}]
proc snap_x {value} { global site_width; expr {$site_width * floor($value / $site_width + 1e-6)} }
proc snap_y {value} { global row_height; expr {$row_height * floor($value / $row_height + 1e-6)} }
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    lsort -dictionary $found
}
proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# IMEM 0 in the north-west corner with its pins facing south, IMEM 1 below
# it mirrored so that both pin rows face the line buffer channel.
lassign [macro_size $imem_macro] imem_width imem_height
lassign [instances_of $imem_macro] imem0 imem1
set imem0_y [snap_y [expr {$core_top - $imem_height}]]
set imem1_y [snap_y [expr {$imem0_y - $line_channel - $imem_height}]]
place_macro -macro_name $imem0 -location [list $core_left $imem0_y] -orientation R0 -exact
place_macro -macro_name $imem1 -location [list $core_left $imem1_y] -orientation MX -exact

# DMEM in the south-west corner, pins facing north
set dmem [instances_of $dmem_macro]
lassign [macro_size $dmem_macro] dmem_width dmem_height
place_macro -macro_name $dmem -location [list $core_left $core_bottom] -orientation MX -exact

# Queues in two columns from the south-east corner
# Each queue stands MX in its slot from the settings, with its head channel
# above its pins.
lassign [macro_size $queue_macro] queue_width queue_height
set queues [instances_of $queue_macro]
set queue_count [llength $queues]
if {$queue_count != [llength $queue_slots]} {
    error "floorplan: $queue_count queue SRAMs, the settings give [llength $queue_slots] slots"
}
set queue_right_x [snap_x [expr {$core_right - $queue_east_margin - $queue_width}]]
set queue_left_x [snap_x [expr {$queue_right_x - $queue_column_gap - $queue_width}]]
set queue_row_pitch [expr {$row_height * ceil(($queue_height + $head_channel) / $row_height - 1e-6)}]
set top_row 0
set index 0
foreach queue $queues slot $queue_slots {
    lassign $slot row column
    set x [expr {$column ? $queue_right_x : $queue_left_x}]
    set y [expr {$core_bottom + $row * $queue_row_pitch}]
    place_macro -macro_name $queue -location [list $x $y] -orientation MX -exact
    set channel_low($index) [expr {$y + $queue_height}]
    set queue_row($index) $row
    set queue_column($index) $column
    set top_row [expr {max($top_row, $row)}]
    incr index
}
set queue_top [expr {$core_bottom + $top_row * $queue_row_pitch + $queue_height + $head_channel}]

# Fix the macros and give each its halo
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Block the PLL keep-out
# Placement, routing and the grid stay out of the whole square. Rows are cut
# at its west side so that no rail runs into it.
set keepout_x [expr {$width - $keepout}]
set keepout_y [expr {$height - $keepout}]
set box [list [ord::microns_to_dbu $keepout_x] [ord::microns_to_dbu $keepout_y] [ord::microns_to_dbu $width] [ord::microns_to_dbu $height]]
odb::dbBlockage_create $block {*}$box
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { odb::dbObstruction_create $block $layer {*}$box }
}
foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= [lindex $box 1] || [$bbox xMax] <= [lindex $box 0]} continue
    set site [$row getSite]
    set sites [expr {([lindex $box 0] - [$bbox xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Cut rows under the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Find ports by name
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns { foreach port [get_ports $pattern] { lappend names [get_name $port] } }
    return $names
}
proc edge_range {edge low high} { format "%s:%.1f-%.1f" $edge $low $high }
set dmem_top [expr {$core_bottom + $dmem_height}]

# AHB and scan on the west edge between DMEM and IMEM 1, scan to the south
set ahb_ports [ports_matching {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] hrdata[*] hreadyout hresp}]
set scan_ports [ports_matching {scan_en scan_mode scan_in[*] scan_out[*]}]
set ahb_low [expr {$dmem_top + 0.3 * ($imem1_y - $dmem_top)}]
set ahb_high [expr {$imem1_y - 20}]
set_io_pin_constraint -pin_names $ahb_ports -region [edge_range left $ahb_low $ahb_high]
set_io_pin_constraint -pin_names $scan_ports -region [edge_range left [expr {$dmem_top + 20}] [expr {$ahb_low - 20}]]

# Measurement results on the south edge under the feedback area
set meas_ports [ports_matching {meas_result[*] meas_valid[*]}]
set_io_pin_constraint -pin_names $meas_ports -region [edge_range bottom [expr {$core_left + $dmem_width + 10}] [expr {$queue_left_x - 10}]]

# Codeword ports on the east edge
# Each port faces the head channel of its queue, the west column's port in
# the lower half and the east column's in the upper half. The ports of the
# top row go to the top of the edge below the keep-out, east column uppermost.
for {set port 1} {$port <= $queue_count} {incr port} {
    set lane [expr {$port - 1}]
    set patterns {}
    for {set bit 0} {$bit < 8} {incr bit} { lappend patterns "cw_codeword\[[expr {8 * $lane + $bit}]\]" }
    set names [ports_matching [lappend patterns "cw_trigger\[$lane\]"]]
    if {$queue_row($lane) < $top_row} {
        set low [expr {$channel_low($lane) + 0.5 * $queue_column($lane) * $head_channel + 2}]
        set high [expr {$low + 0.5 * $head_channel - 4}]
    } else {
        set above 0
        foreach other [array names queue_row] {
            if {$queue_row($other) == $top_row && $queue_column($other) > $queue_column($lane)} { incr above }
        }
        set high [expr {$keepout_y - 5 - $above * 45}]
        set low [expr {$high - 40}]
    }
    set_io_pin_constraint -pin_names $names -region [edge_range right $low $high]
    set_io_pin_constraint -pin_names $names -group -order
}

# Core clock and reset on the north edge beside the keep-out
set_io_pin_constraint -pin_names [ports_matching {clk rst_n}] -region [edge_range top [expr {$keepout_x - 30}] [expr {$keepout_x - 5}]]

# Place the pins
# The pin placer spreads pins inside their ranges by the netlist's wiring. A
# grade that must take the base's place on the chip sets pins_from_base, and
# its pins are then put where the base's floorplan DEF (PIN_PLACES) has them.
if {[info exists pins_from_base]} {
    if {![info exists ::env(PIN_PLACES)] || ![file exists $::env(PIN_PLACES)]} {
        error "floorplan: the settings take the pins from the base, but PIN_PLACES names no DEF"
    }
    set text [read [set file [open $::env(PIN_PLACES)]]]
    close $file
    regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> base_width base_height
    if {$base_width != [[$block getDieArea] xMax] || $base_height != [[$block getDieArea] yMax]} {
        error "floorplan: the base's die differs from this one"
    }
    regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section
    set placed 0
    foreach entry [split $section ";"] {
        set entry [regsub -all {\s+} $entry " "]
        if {![regexp {^ ?- (\S+) \+ NET .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ PLACED \( (-?\d+) (-?\d+) \) N ?$} \
                $entry -> name layer x0 y0 x1 y1 x y]} {
            if {[string trim $entry] ne ""} { error "floorplan: cannot read the base's pin entry '[string range [string trim $entry] 0 80]'" }
            continue
        }
        set name [string map {\\ ""} $name]
        if {[$block findBTerm $name] eq "NULL"} { error "floorplan: the base's pin $name is not a port here" }
        place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]] -placed_status
        incr placed
    }
    if {$placed != [llength [$block getBTerms]]} { error "floorplan: $placed pins from the base for [llength [$block getBTerms]] ports" }
    puts "floorplan: $placed pins placed where the base has them ($::env(PIN_PLACES))"
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
}

# Save the floorplan
puts [format "floorplan: IMEM at y %.2f and %.2f, queues from x %.2f, queue block top %.2f" $imem0_y $imem1_y $queue_left_x $queue_top]
write_db $out.odb
write_def $out.def
