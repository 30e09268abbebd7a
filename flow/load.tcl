# Libraries and design loading

# A grade's settings file reads the base's and changes what it needs.
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

# Find a macro view
# The platform's copy of a view is taken before the kit's, as sign-off does.
proc macro_view {name kind {corner slow}} {
    global platform_dir sram_dir macro_suffix
    set folder [expr {[file exists $platform_dir/lef/$name.lef] ? $platform_dir : $sram_dir}]
    if {$kind eq "lef"} { return $folder/lef/$name.lef }
    return $folder/lib/${name}_$macro_suffix($corner).lib
}

# Read both corners
proc read_libraries {} {
    global platform_dir corner_names corner_suffix macro_names
    define_corners {*}$corner_names
    foreach corner $corner_names {
        read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
        foreach name $macro_names { read_liberty -corner $corner [macro_view $name lib $corner] }
    }
}

# Read technology and cell views
proc read_physical {} {
    global tech_lef cell_lef macro_names
    read_lef $tech_lef
    read_lef $cell_lef
    foreach name $macro_names { read_lef [macro_view $name lef] }
}

# Load a checkpoint with its constraints
proc read_stage {odb sdc} {
    global platform_dir
    read_libraries
    read_db $odb
    read_sdc $sdc
    source $platform_dir/setRC.tcl
}

# Remove fill cells only
# remove_fillers also takes out decap, which must stay where it was routed.
proc remove_fill_cells {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        odb::dbInst_destroy $inst
        incr removed
    }
    return $removed
}

# Model the SRAM clock lead before the tree
# Placement times ideal clocks, where the SRAM read paths would lose the lead
# that the tree gives the SRAM clock pins. The pins get it as a negative
# latency until the tree is built.
proc model_sram_clock_lead {} {
    global sram_clock_lead
    set_clock_latency [expr {-$sram_clock_lead}] [get_pins {*/A_CLK */B_CLK}]
}

# Put resized spare cells back
# Timing repair sizes spare flops with the cells around them, although their
# inputs rest on ties and their outputs carry only scan links, and a metal ECO
# finds spares by their kit's cell. Each repair stage puts them back ahead of
# its legalization.
proc restore_spare_cells {} {
    global spare_cells
    set db [ord::get_db]
    foreach {kind master_name count levels} $spare_cells { dict set masters $kind $master_name }
    dict set masters hclk_flop [dict get $masters flop]
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\d+_([a-z_]+?)\d+$} [$inst getName] -> kind] || ![dict exists $masters $kind]} continue
        set master_name [dict get $masters $kind]
        if {[[$inst getMaster] getName] eq $master_name} continue
        $inst swapMaster [$db findMaster $master_name]
        incr restored
    }
    return $restored
}
