VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qiu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2099520 1402380 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 4290 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 1356480 FS DO 4290 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_imem0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIRM ( 20160 1187760 ) S ;
    - u_fetch.line_buffer\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1900000 1300000 ) N ;
    - u_ahb.hresp$_DFF_PN0_ sg13g2_dfrbpq_1 + PLACED ( 500000 500000 ) N ;
    - g_queue\[0\].u_queue.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 640320 22680 ) FS ;
    - g_queue\[1\].u_queue.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1377600 52680 ) FS ;
    - g_queue\[2\].u_queue.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 640320 241920 ) FS ;
    - g_queue\[3\].u_queue.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1377600 241920 ) FS ;
    - g_queue\[4\].u_queue.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 640320 461160 ) FS ;
    - g_queue\[5\].u_queue.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1377600 461160 ) FS ;
    - g_queue\[6\].u_queue.u_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 640320 179680 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 0 ) ( 150 600 )
        + PLACED ( 600000 1402380 ) S ;
    - hsel + NET hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 0 ) ( 150 600 )
        + PLACED ( 0 600000 ) E ;
    - cw_trigger[0] + NET cw_trigger[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 0 ) ( 150 600 )
        + PLACED ( 0 700000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 0 ) ( 150 600 )
        + PLACED ( 0 900000 ) E ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fetch.line_buffer\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_fetch.line_buffer\[0\]$_DFF_P_ CLK ) ( u_ahb.hresp$_DFF_PN0_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
