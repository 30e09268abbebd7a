# Extraction of a routed layout

# Read the layout
source flow/load.tcl
read_physical
read_def $::env(DEF)

# Extract at nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(SPEF)
