# Repair and detailed placement of qiu

source flow/load.tcl
read_stage $::env(IN) $::env(SDC)
set out $::env(OUT)

# Set cells and layers for repair
set_dont_use $place_dont_use_cells
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top -clock $routing_layer_bottom-$routing_layer_top

# Give the SRAM clock pins their planned lead
model_sram_clock_lead

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Repair setup on placement wires
repair_timing -setup -skip_last_gasp

# Legalize
detailed_placement
global_connect
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out.odb
write_def $out.def
write_verilog $out.v
