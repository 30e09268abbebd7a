# Flow settings of qiu

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set imem_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set dmem_macro RM_IHPSG13_1P_256x32_c2_bm_bist
set queue_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_names [list $imem_macro $dmem_macro $queue_macro]
set corner_names {slow fast}
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(fast) fast_1p32V_m40C
# The SRAM views name their fast corner at -55 C, the cells at -40 C.
set macro_suffix(slow) slow_1p08V_125C
set macro_suffix(fast) fast_1p32V_m55C

# Synthesis
# Scan flops come in after the floorplan and delay cells are left to hold
# repair, so synthesis uses neither.
set dont_use_cells {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
}

# Floorplan
# The outline is sized for 52% utilization and then held at its released
# width, since the die, its pins and the keep-out are the chip's interface.
set utilization 0.52
set aspect_ratio 1.5
set die_width 2203.20
set core_margin 20.0
set keepout_share 0.2
# Scan flops add a fifth to the synthesized cell area (4,444 flops at about
# 15.5 um2 each) and placement repair about another twentieth. Placed runs
# came to 52.1% with this value.
set cell_growth 1.25
set eco_corridor 40.0
set line_channel 90.0
set head_channel 80.0
set queue_column_gap 34.0
set queue_east_margin 10.0
# Queue slots, in the order of the queues, as row from the south and column
# from the west. Queues 5 and 6 take the top row nearest the keep-out, and
# queue 7 the east slot of the third row, so that its channel opens straight
# onto its pins. The west slot beside it is left to standard cells in the
# middle of the die, next to the classical pipe and the feedback.
set queue_slots {{0 0} {0 1} {1 0} {1 1} {3 0} {3 1} {2 1}}
set place_site CoreSite
# Rows are cut this far around each macro, and the same halo is kept on the
# macro in the database, so that later stages find it by query.
set macro_halo 2.0
set row_min_width 0.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 20.0
set topmetal1_width 5.0
set topmetal1_pitch 75.6

# Placement
set place_dont_use_cells {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*
}
set place_density 0.60
# Timing weights the nets, but the buffers and sizes of the placer's own
# repair are not kept (0): they added 7.8% of cell area on paths with over
# 1.3 ns of slack, and the repairs after placement add what the paths need.
set place_timing_buffers 0
# Metal1 is left to cell pins and rails.
set routing_layer_bottom Metal2
set routing_layer_top Metal5

# Tie cells
# Tied pins share a cell within this reach, along x and along y, up to the
# constraints' fanout limit.
set tie_share_reach 30.0
set tie_fanout 8

# Spare cells
# Clusters stand on lines spare_line_pitch apart, with points spare_pitch
# apart along a line and every other line shifted by half a pitch. With a
# pitch of sqrt(3) times the reach and lines 1.5 times the reach apart, the
# farthest point of each triangle of clusters lies exactly at the reach.
# Clusters that move off a macro or the keep-out leave gaps, which added
# clusters close.
set spare_pitch 260.0
set spare_line_pitch 225.0
set spare_reach 150.0
# A cluster's point keeps this far from the core edge, the macro halos and the
# keep-out, along x and along y, so that its cells find rows around it. Its
# cells fill four rows, each about 40 um long.
set spare_clearance {25.0 10.0}
set spare_rows 4
# Each cluster holds these: kind, cell, count and the level on which each
# input rests. An input rests at the value that lets the gate's other inputs
# through, so that an ECO can take one input and leave the rest on their ties.
set spare_cells {
    flop    sg13g2_sdfrbpq_1 2 {D 0}
    mux     sg13g2_mux2_1    2 {A0 0 A1 0 S 0}
    nand    sg13g2_nand2_1   1 {A 1 B 1}
    nor     sg13g2_nor2_1    1 {A 0 B 0}
    inv     sg13g2_inv_1     2 {A 0}
    xor     sg13g2_xor2_1    1 {A 0 B 0}
    aoi     sg13g2_a21oi_1   1 {A1 1 A2 1 B1 0}
    oai     sg13g2_o21ai_1   1 {A1 0 A2 0 B1 1}
    buffer  sg13g2_buf_4     2 {A 0}
    diode   sg13g2_antennanp 1 {}
}
# The clusters nearest the hclk pin also hold flops of that clock.
set spare_hclk_clusters 2
set spare_hclk_flops 2
# Tie nets keep to the constraints' fanout limit.
set spare_tie_fanout 8

# Scan
set scan_chain_count 8
set scan_chain_clocks {clk clk clk clk clk clk clk hclk}
set scan_enable_fanout 8

# Clock tree
# The trunk is laid in steps of buf_8 from the clk pin to the die centre,
# west of the ECO corridor. Leaves take eight sinks at most, the fanout limit
# of the cells. The tree leaves out buf_16, whose internal power took 0.6 mW
# on the ungated branches, since buf_8 meets the slew bound at every level.
set clock_trunk_cell sg13g2_buf_8
set clock_trunk_step 240.0
set clock_root_cell sg13g2_buf_8
set clock_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_max_skew 0.15
# Leaves aim at this slew at the slow corner. The libraries' own pace gave
# 84 ps, for which the tree took 5.2 mW of the block's 15.6. At 180 ps the
# typical corner reads about 115 ps, under sign-off's 150 ps.
set clock_max_slew 0.18
# SRAM clock pins lead the registers' mean arrival by this much at the slow
# corner on the clock tree stage's estimated wires, which helps the SRAM read
# paths and the hold of SRAM inputs.
set sram_clock_lead 0.6
set sram_clock_lead_tolerance 0.08
# The routed layout's lead, which the clock report takes within 0.15 ns. The
# routed balancing delays early register branches, which raises the
# registers' mean by up to 0.17 ns. The longer lead needs fewer hold cells at
# the SRAM inputs and leaves more setup on the SRAM reads for the sizing
# recovery: on the mended RTL the SRAM input hold cells took 5,899 um2 at a
# routed lead of 0.51 ns and 2,223 um2 at 0.69 ns. The paths into the SRAMs
# lose as much as the reads gain. A buffer goes in ahead of the SRAM branch
# only while the routed lead is over this by more than the tolerance.
set sram_clock_lead_routed 0.75
set clock_delay_cell sg13g2_buf_2
# On the routed layout, branches that lead the latest register by more than
# the window get a buffer ahead of them, which adds about the step at the slow
# corner. Routing the new buffers and the hold repair widened the spread by
# up to 0.04 ns, so the window is that much under the 0.2 ns aim.
set clock_balance_window 0.14
set clock_balance_step 0.08
set clock_balance_rounds 4
set clock_balance_cell sg13g2_buf_1
# The repaired layout is extracted again, and balanced once more while its
# registers still spread over this, in up to this many passes.
set clock_balance_limit 0.17
set clock_balance_passes 3

# Sizing recovery
# Cells off the critical paths are made smaller while every functional path
# keeps this much setup slack: the 0.1 ns floor and up to 0.25 ns that the
# later balancing passes can move a path by. The reset trees are kept as they
# are, since scan shift reads them 0.51 ns later than the functional mode.
set recover_setup_margin 0.35
# The metal ECO's mask adds up to 0.48 ns ahead of each trigger register and
# host read data register and can size nothing, so the cells ahead of these
# pins keep the larger margin.
set recover_eco_pins {g_queue*.u_queue.cw_trigger*/D u_host.bridge_rdata*/D}
set recover_eco_margin 0.65

# Hold repair
# The routed repairs take hold to its floor, so the stages before routing
# repair to that floor alone and leave the rest to the extracted wires.
set hold_margin 0.05

# Routing
# Global routing keeps back most of Metal2 and Metal3, where pins and rails
# crowd, which shortens detailed routing.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Decap
# The capacitances are the kit's cells at the typical corner, from an AC
# analysis of their netlists at 100 MHz (make decap-capacitance). The target is ten times the
# capacitance that switches in a cycle at the workload's power (14 mW at 1.2 V
# and 115 MHz, 85 pF), which keeps a cycle's droop near 8% where no grid
# current reaches the cells in time.
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_target 850.0
# Decap stays out of the top rows west of the corridor, from the corridor to
# this far west, where an I/O ECO places the buffers of moved north pins.
set eco_landing_width 120.0
set eco_landing_rows 5
set extraction_rules $platform_dir/rcx_patterns.rules

# Repair on extracted wires
# Sign-off times the slow corner with 1.12 times the nominal capacitance and
# the fast corner with 0.88 times, and extracts with the technology LEF's via
# resistance. The nominal extraction read the longest queue 6 path of the
# 140 MHz grade +0.316 ns where sign-off read +0.064 ns, so the routed layout
# is timed as sign-off times it and repaired for setup below 0.1 ns and for
# hold below 0.1 ns.
set signoff_corner_extraction {slow 1.12 fast 0.88}
set repair_setup_floor 0.1
# On route 7 the flow read hold within 2 ps of sign-off in both modes at both
# corners. The floors keep sign-off's 0.03 ns with 0.02 ns for the last
# reroute, and each repair aims 0.01 ns over its floor. In scan shift the
# balanced tree moved the mean clock arrival that sign-off times the scan_in
# ports from, and a grade run read 0.022 ns less there than the flow, so that
# floor keeps another 0.015 ns.
set repair_hold_floor 0.05
set repair_shift_hold_floor 0.065
set repair_hold_margin 0.06
set repair_shift_hold_margin 0.075
