# Global placement of qiu

source flow/load.tcl
read_stage $::env(IN) $::env(SDC)
set out $::env(OUT)

# Set cells and layers for repair
set_dont_use $place_dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $routing_layer_bottom-$routing_layer_top

# Give the SRAM clock pins their planned lead
model_sram_clock_lead

# Place for timing and routing at both corners
global_placement -timing_driven -routability_driven -density $place_density \
    -keep_resize_below_overflow $place_timing_buffers

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out.odb
