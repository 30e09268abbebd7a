# Picture of the placed design

source flow/load.tcl
read_physical
read_def $::env(DEF)

# Draw cells and macros without the grid
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
