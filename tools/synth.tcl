# Synthesis of qiu

# Take outputs, constraints and sources
lassign $argv netlist stages sdc threads
set rtl_files [lrange $argv 4 end]
source flow/load.tcl
set_thread_count $threads

# Read slow libraries, macros last
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_suffix(slow).lib
foreach name $macro_names { read_liberty [macro_view $name lib] }
set_dont_use $dont_use_cells

# Read wire and cell sizes
read_lef $tech_lef
read_lef $cell_lef

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Read the design and its functional constraints
# Include folders and defines come from the design file through the make include.
set read_options {}
foreach folder $::env(RTL_INCLUDES) { lappend read_options -include $folder }
foreach define $::env(RTL_DEFINES) { lappend read_options -define $define }
read_rtl -top qiu {*}$read_options $rtl_files
link_design qiu
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates and reset bypass muxes
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1"]

# Build and write the netlist
synthesize -effort high -tries 4 -stages $stages
report_results
report_estimate
report_cell_usage > [file rootname $netlist].cells.rpt
write_netlist $netlist
