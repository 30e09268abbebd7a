VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qiu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2485440 1659420 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 5094 BY 1 STEP 480 0 ;
ROW ROW_426_2 CoreSite 806880 1632960 N DO 2461 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - g_queue\[0\].u_queue.u_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1050240 22680 ) FS ;
    - g_queue\[1\].u_queue.u_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1769760 22680 ) FS ;
    - g_queue\[2\].u_queue.u_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1050240 325080 ) N ;
    - g_queue\[3\].u_queue.u_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1769760 325080 ) FS ;
    - g_queue\[4\].u_queue.u_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1050240 929880 ) FS ;
    - g_queue\[5\].u_queue.u_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1769760 929880 ) FS ;
    - g_queue\[6\].u_queue.u_ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1769760 627480 ) FS ;
    - u_dmem.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 20160 22680 ) FS ;
    - u_imem0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 1443960 ) N ;
    - u_imem1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 1160460 ) FS ;
END COMPONENTS
PINS 65 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER Metal2 ( -100 -360 ) ( 100 360 )
      + PLACED ( 1960320 1659060 ) N ;
    - cw_codeword[0] + NET cw_codeword[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 295680 ) N ;
    - cw_codeword[10] + NET cw_codeword[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 267120 ) N ;
    - cw_codeword[11] + NET cw_codeword[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 267960 ) N ;
    - cw_codeword[12] + NET cw_codeword[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 268800 ) N ;
    - cw_codeword[13] + NET cw_codeword[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 269640 ) N ;
    - cw_codeword[14] + NET cw_codeword[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 270480 ) N ;
    - cw_codeword[15] + NET cw_codeword[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 271320 ) N ;
    - cw_codeword[16] + NET cw_codeword[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 575400 ) N ;
    - cw_codeword[17] + NET cw_codeword[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 576240 ) N ;
    - cw_codeword[18] + NET cw_codeword[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 577080 ) N ;
    - cw_codeword[19] + NET cw_codeword[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 577920 ) N ;
    - cw_codeword[1] + NET cw_codeword[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 296520 ) N ;
    - cw_codeword[20] + NET cw_codeword[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 578760 ) N ;
    - cw_codeword[21] + NET cw_codeword[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 579600 ) N ;
    - cw_codeword[22] + NET cw_codeword[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 580440 ) N ;
    - cw_codeword[23] + NET cw_codeword[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 581280 ) N ;
    - cw_codeword[24] + NET cw_codeword[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 601440 ) N ;
    - cw_codeword[25] + NET cw_codeword[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 602280 ) N ;
    - cw_codeword[26] + NET cw_codeword[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 603120 ) N ;
    - cw_codeword[27] + NET cw_codeword[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 603960 ) N ;
    - cw_codeword[28] + NET cw_codeword[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 604800 ) N ;
    - cw_codeword[29] + NET cw_codeword[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 605640 ) N ;
    - cw_codeword[2] + NET cw_codeword[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 297360 ) N ;
    - cw_codeword[30] + NET cw_codeword[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 606480 ) N ;
    - cw_codeword[31] + NET cw_codeword[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 607320 ) N ;
    - cw_codeword[32] + NET cw_codeword[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 898800 ) N ;
    - cw_codeword[33] + NET cw_codeword[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 899640 ) N ;
    - cw_codeword[34] + NET cw_codeword[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 900480 ) N ;
    - cw_codeword[35] + NET cw_codeword[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 901320 ) N ;
    - cw_codeword[36] + NET cw_codeword[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 902160 ) N ;
    - cw_codeword[37] + NET cw_codeword[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 903000 ) N ;
    - cw_codeword[38] + NET cw_codeword[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 903840 ) N ;
    - cw_codeword[39] + NET cw_codeword[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 904680 ) N ;
    - cw_codeword[3] + NET cw_codeword[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 298200 ) N ;
    - cw_codeword[40] + NET cw_codeword[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 1149960 ) N ;
    - cw_codeword[41] + NET cw_codeword[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 1150800 ) N ;
    - cw_codeword[42] + NET cw_codeword[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 1151640 ) N ;
    - cw_codeword[43] + NET cw_codeword[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 1152480 ) N ;
    - cw_codeword[44] + NET cw_codeword[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 1153320 ) N ;
    - cw_codeword[45] + NET cw_codeword[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 1154160 ) N ;
    - cw_codeword[46] + NET cw_codeword[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 1155000 ) N ;
    - cw_codeword[47] + NET cw_codeword[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 1155840 ) N ;
    - cw_codeword[48] + NET cw_codeword[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 877800 ) N ;
    - cw_codeword[49] + NET cw_codeword[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 878640 ) N ;
    - cw_codeword[4] + NET cw_codeword[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 299040 ) N ;
    - cw_codeword[50] + NET cw_codeword[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 879480 ) N ;
    - cw_codeword[51] + NET cw_codeword[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 880320 ) N ;
    - cw_codeword[52] + NET cw_codeword[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 881160 ) N ;
    - cw_codeword[53] + NET cw_codeword[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 882000 ) N ;
    - cw_codeword[54] + NET cw_codeword[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 882840 ) N ;
    - cw_codeword[55] + NET cw_codeword[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 883680 ) N ;
    - cw_codeword[5] + NET cw_codeword[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 299880 ) N ;
    - cw_codeword[6] + NET cw_codeword[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 300720 ) N ;
    - cw_codeword[7] + NET cw_codeword[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 301560 ) N ;
    - cw_codeword[8] + NET cw_codeword[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 265440 ) N ;
    - cw_codeword[9] + NET cw_codeword[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 266280 ) N ;
    - cw_trigger[0] + NET cw_trigger[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 302400 ) N ;
    - cw_trigger[1] + NET cw_trigger[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 272160 ) N ;
    - cw_trigger[2] + NET cw_trigger[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 582120 ) N ;
    - cw_trigger[3] + NET cw_trigger[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 608160 ) N ;
    - cw_trigger[4] + NET cw_trigger[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 905520 ) N ;
    - cw_trigger[5] + NET cw_trigger[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 1156680 ) N ;
    - cw_trigger[6] + NET cw_trigger[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
      + LAYER Metal3 ( -360 -100 ) ( 360 100 )
      + PLACED ( 2485080 884520 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
      + LAYER Metal2 ( -100 -360 ) ( 100 360 )
      + PLACED ( 1959360 1659060 ) N ;
END PINS
BLOCKAGES 8 ;
    - PLACEMENT RECT ( 2044790 1218770 ) ( 2485440 1659420 ) ;
    - LAYER Metal1 RECT ( 2044790 1218770 ) ( 2485440 1659420 ) ;
    - LAYER Metal2 RECT ( 2044790 1218770 ) ( 2485440 1659420 ) ;
    - LAYER Metal3 RECT ( 2044790 1218770 ) ( 2485440 1659420 ) ;
    - LAYER Metal4 RECT ( 2044790 1218770 ) ( 2485440 1659420 ) ;
    - LAYER Metal5 RECT ( 2044790 1218770 ) ( 2485440 1659420 ) ;
    - LAYER TopMetal1 RECT ( 2044790 1218770 ) ( 2485440 1659420 ) ;
    - LAYER TopMetal2 RECT ( 2044790 1218770 ) ( 2485440 1659420 ) ;
END BLOCKAGES
END DESIGN
