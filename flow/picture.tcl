# Picture of the placed design

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach name $macro_names {
    set folder [expr {[file exists $platform_dir/lef/$name.lef] ? $platform_dir : $sram_dir}]
    read_lef $folder/lef/$name.lef
}
read_def $::env(DEF)

# Draw cells and macros without the grid
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
