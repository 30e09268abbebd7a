# Repairs on a routed layout
# begin_routed_repair notes every cell, takes the fill out, locks decap and
# opens an incremental global route. The repair commands follow it. Then
# end_routed_repair legalizes, unroutes the nets of new, moved, resized and
# removed cells, routes them, fills the rows again and writes the database,
# its DEF, netlist and extracted parasitics.

# Note every cell and open the incremental route
proc begin_routed_repair {} {
    global routed_before routed_decaps
    set block [ord::get_db_block]
    remove_fill_cells
    set routed_before {}
    foreach inst [$block getInsts] {
        set nets [lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? [continue] : [[$iterm getNet] getName]} }]
        dict set routed_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
    }

    # Hold decap in place
    # Repair and legalization would otherwise shift decap beside new buffers,
    # and decap that moves after routing breaks rule M1.b.
    set routed_decaps {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend routed_decaps $inst
    }
    global_route -start_incremental
}

# Legalize, route the changes, fill and save
proc end_routed_repair {out prefix} {
    global routed_before routed_decaps fill_cells extraction_rules
    set block [ord::get_db_block]
    puts "$prefix: [restore_spare_cells] resized spare cells put back"
    detailed_placement
    foreach inst $routed_decaps { $inst setPlacementStatus PLACED }

    # Unroute the nets of new, moved, resized and removed cells
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $routed_before $name]} {
            lassign [dict get $routed_before $name] location master
            dict unset routed_before $name
            if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    dict for {name entry} $routed_before {
        foreach net_name [lindex $entry 2] { dict set touched $net_name 1 }
    }
    set unrouted 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    puts "$prefix: $unrouted nets unrouted for new, moved, resized or removed cells"
    global_route -end_incremental

    # Route the changes and fill again
    detailed_route -output_drc $out.drc.rpt -droute_end_iter 64
    puts "$prefix: [detailed_route_num_drvs] router violations after repair"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose

    # Save before the last extraction
    write_db $out.odb
    write_def $out.def
    write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $out.v
    extract_routed $out
}

# Extract a routed layout and time it
# The layout is extracted at nominal as OUT.spef by OpenROAD's extractor,
# which sign-off runs, from a DEF of the layout in memory. The router's own
# extraction read 2.9% more capacitance, mostly on short nets, and the
# 140 MHz grade's worst path about 0.09 ns slower than sign-off did.
proc extract_routed {out} {
    set def $out.extract.def
    write_def $def
    file delete -force $out.spef
    puts "extraction: $def to $out.spef"
    exec env DEF=$def SPEF=$out.spef openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl >@ stdout 2>@ stderr
    file delete $def
    read_routed_spef $out.spef
}

# Read a nominal extraction, scaled to each corner where the settings ask
# signoff_corner_extraction lists corners and capacitance factors, as sign-off
# times this kit (maximum RC at the slow corner, minimum at the fast one).
# Without it every corner reads the nominal file.
proc read_routed_spef {spef} {
    if {![info exists ::signoff_corner_extraction]} {
        read_spef $spef
        return
    }
    set file [open $spef]
    set nominal [read $file]
    close $file
    foreach {corner factor} $::signoff_corner_extraction {
        if {[regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $factor PF" scaled] != 1} {
            error "the extraction $spef has no capacitance unit of 1 PF"
        }
        set file [open [file rootname $spef].$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner [file rootname $spef].$corner.spef
        puts "extraction: $corner corner reads $spef with capacitance times $factor"
    }
}
