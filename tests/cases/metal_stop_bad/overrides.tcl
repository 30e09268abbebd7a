# Metal ECO stop case

# Take no repeaters
# Without them the longest mask wire loads its register with about 0.27 pF,
# inside the kit's 0.3 pF, so the limit is brought down to 0.25 pF as well.
set repeater_reach 5000.0
set_max_capacitance 0.25 [current_design]
