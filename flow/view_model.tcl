# Timing model of qiu at one corner

source flow/load.tcl
set corner $::env(CORNER)
set out $::env(OUT)

# Read this corner alone
# With both corners loaded, the fast model takes the slow corner's clock to
# output delays, which would hide hold misses at the chip.
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
foreach name $macro_names { read_liberty [macro_view $name lib $corner] }
read_db $::env(IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $out/qiu_$corner.spef
puts [format "views: %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $corner [worst_slack -max] [worst_slack -min]]

# Write the model
write_timing_model -library_name qiu_$corner -cell_name qiu $out/qiu_$corner.lib
puts "views: wrote $out/qiu_$corner.lib"

# Record the mean clock arrival
# The SDC views count port delays from the clock ports with these figures.
set clk_arrival [mean_clock_arrival clk]
set hclk_arrival [mean_clock_arrival hclk]
set file [open $out/arrival_$corner.json w]
puts $file [format {{"corner": "%s", "clk": %.4f, "hclk": %.4f}} $corner $clk_arrival $hclk_arrival]
close $file
puts [format "views: %s corner, mean clock arrival clk %.3f ns, hclk %.3f ns" $corner $clk_arrival $hclk_arrival]
