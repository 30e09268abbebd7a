# Picture of the routed block

source flow/load.tcl
read_physical
read_def $::env(DEF)

# Draw macros, cells and the clock wires at 4 um a pixel
# Fill cells, signal wires and the supply grid are left out, so that the
# placement and the clock tree stay readable at this size.
save_image -resolution 4 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option [list "Instances/Physical/Fill cell" false] \
    $::env(PNG)
