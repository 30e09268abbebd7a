VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qiu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2203200 1470420 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 26460 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 30240 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 20160 34020 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 20160 37800 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 20160 41580 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 20160 45360 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 20160 49140 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 20160 52920 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 20160 56700 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 20160 60480 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 20160 64260 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 20160 68040 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 20160 71820 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 20160 75600 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 20160 79380 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 20160 83160 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 20160 86940 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 20160 90720 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 20160 94500 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 20160 98280 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 20160 102060 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 20160 105840 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 20160 109620 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 20160 113400 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 20160 117180 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 20160 120960 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 20160 124740 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 20160 128520 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 20160 132300 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 20160 136080 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 20160 139860 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 20160 143640 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 20160 147420 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 20160 151200 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 20160 154980 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 20160 158760 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 20160 162540 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 20160 166320 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 20160 170100 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 20160 173880 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 20160 177660 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 20160 181440 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 20160 185220 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 20160 189000 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 20160 192780 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 20160 196560 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 20160 200340 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 20160 204120 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 20160 207900 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 20160 211680 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 20160 215460 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 20160 219240 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 20160 223020 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 20160 226800 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 20160 230580 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 20160 234360 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 20160 238140 FS DO 2042 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 20160 241920 N DO 2042 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 20160 245700 FS DO 2042 BY 1 STEP 480 0 ;
COMPONENTS 23 ;
    - spare_00_flop0 sg13g2_sdfrbpq_1 + PLACED ( 286560 196560 ) N ;
    - spare_00_mux0 sg13g2_mux2_1 + PLACED ( 293280 196560 ) N ;
    - spare_00_nand0 sg13g2_nand2_1 + PLACED ( 300000 196560 ) N ;
    - spare_00_tielo1 sg13g2_tielo + PLACED ( 306720 196560 ) N ;
    - spare_00_diode0 sg13g2_antennanp + PLACED ( 313440 196560 ) N ;
    - spare_00_hclk_flop0 sg13g2_sdfrbpq_1 + PLACED ( 286560 200340 ) FS ;
    - spare_00_xor0 sg13g2_xor2_1 + PLACED ( 293280 200340 ) FS ;
    - spare_00_aoi0 sg13g2_a21oi_1 + PLACED ( 300000 200340 ) FS ;
    - spare_00_nor0 sg13g2_nor2_1 + PLACED ( 306720 200340 ) FS ;
    - spare_00_tiehi0 sg13g2_tiehi + PLACED ( 313440 200340 ) FS ;
    - spare_00_hclk_flop1 sg13g2_sdfrbpq_1 + PLACED ( 286560 204120 ) N ;
    - spare_00_buffer0 sg13g2_buf_4 + PLACED ( 293280 204120 ) N ;
    - spare_00_oai0 sg13g2_o21ai_1 + PLACED ( 300000 204120 ) N ;
    - spare_00_tielo0 sg13g2_tielo + PLACED ( 306720 204120 ) N ;
    - spare_00_inv0 sg13g2_inv_1 + PLACED ( 313440 204120 ) N ;
    - spare_00_flop1 sg13g2_sdfrbpq_1 + PLACED ( 286560 207900 ) FS ;
    - spare_00_mux1 sg13g2_mux2_1 + PLACED ( 293280 207900 ) FS ;
    - spare_00_buffer1 sg13g2_buf_4 + PLACED ( 300000 207900 ) FS ;
    - spare_00_inv1 sg13g2_inv_1 + PLACED ( 306720 207900 ) FS ;
    - spare_00_tielo2 sg13g2_tielo + PLACED ( 313440 207900 ) FS ;
    - u_fetch.pc\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 500160 200340 ) N ;
    - u_ahb.hreadyout$_DFFE_PN1P_ sg13g2_sdfrbpq_1 + PLACED ( 520320 200340 ) N ;
    - u_fetch._1000_ sg13g2_nand2_1 + PLACED ( 540000 200340 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 0 ) ( 150 600 )
        + PLACED ( 600000 1470420 ) E ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 0 ) ( 150 600 )
        + PLACED ( 0 600000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 0 ) ( 150 600 )
        + PLACED ( 0 500000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 0 ) ( 150 600 )
        + PLACED ( 0 510000 ) E ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 0 ) ( 150 600 )
        + PLACED ( 0 520000 ) E ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 0 ) ( 150 600 )
        + PLACED ( 0 530000 ) E ;
END PINS
NETS 14 ;
    - spare_00_low0 ( spare_00_tielo0 L_LO ) ( spare_00_flop0 D ) ( spare_00_flop1 D ) ( spare_00_mux0 A0 ) ( spare_00_mux0 A1 ) ( spare_00_mux0 S ) ( spare_00_mux1 A0 ) ( spare_00_mux1 A1 ) ( spare_00_mux1 S ) + USE SIGNAL ;
    - spare_00_low1 ( spare_00_tielo1 L_LO ) ( spare_00_nor0 A ) ( spare_00_nor0 B ) ( spare_00_inv0 A ) ( spare_00_inv1 A ) ( spare_00_xor0 A ) ( spare_00_xor0 B ) ( spare_00_aoi0 B1 ) ( spare_00_oai0 A1 ) + USE SIGNAL ;
    - spare_00_low2 ( spare_00_tielo2 L_LO ) ( spare_00_oai0 A2 ) ( spare_00_buffer0 A ) ( spare_00_buffer1 A ) ( spare_00_hclk_flop0 D ) ( spare_00_hclk_flop1 D ) + USE SIGNAL ;
    - spare_00_high0 ( spare_00_tiehi0 L_HI ) ( spare_00_nand0 A ) ( spare_00_nand0 B ) ( spare_00_aoi0 A1 ) ( spare_00_aoi0 A2 ) ( spare_00_oai0 B1 ) + USE SIGNAL ;
    - clk ( PIN clk ) ( spare_00_flop0 CLK ) ( spare_00_flop1 CLK ) ( u_fetch.pc\[2\]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( spare_00_hclk_flop0 CLK ) ( spare_00_hclk_flop1 CLK ) ( u_ahb.hreadyout$_DFFE_PN1P_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_00_flop0 SCD ) + USE SIGNAL ;
    - spare_00_flop0_scan ( spare_00_flop0 Q ) ( spare_00_flop1 SCD ) + USE SIGNAL ;
    - spare_00_flop1_scan ( spare_00_flop1 Q ) ( u_fetch.pc\[2\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_fetch.pc\[2\]$_DFF_PN0_ Q ) ( u_fetch._1000_ A ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( spare_00_hclk_flop0 SCD ) + USE SIGNAL ;
    - spare_00_hclk_flop0_scan ( spare_00_hclk_flop0 Q ) ( u_ahb.hreadyout$_DFFE_PN1P_ SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_ahb.hreadyout$_DFFE_PN1P_ Q ) ( u_fetch._1000_ B ) + USE SIGNAL ;
    - _2000_ ( u_fetch._1000_ Y ) ( u_fetch.pc\[2\]$_DFF_PN0_ D ) ( u_ahb.hreadyout$_DFFE_PN1P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
