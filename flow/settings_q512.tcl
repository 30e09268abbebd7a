# Flow settings of the 512-entry queue derivative of qiu

source flow/settings.tcl

# Kit views
set macro_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
