VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3407040 1716120 ) ;

ROW ROW_BOTTOM CoreSite 10080 11340 N DO 5180 BY 1 STEP 480 0 ;
ROW ROW_WEST CoreSite 10080 600000 N DO 1500 BY 1 STEP 480 0 ;
ROW ROW_EAST CoreSite 3000000 600000 N DO 827 BY 1 STEP 480 0 ;
ROW ROW_TOP CoreSite 3150000 1701000 N DO 500 BY 1 STEP 480 0 ;
ROW ROW_CHANNEL CoreSite 866400 1158120 FS DO 1000 BY 1 STEP 480 0 ;

COMPONENTS 12 ;
    - u_bank0.u_low.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 866400 1513440 ) N ;
    - u_bank0.u_high.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1680880 1513440 ) N ;
    - u_bank1.u_low.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 866400 963000 ) N ;
    - u_bank1.u_high.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1680880 963000 ) FS ;
    - u_bank2.u_low.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 866400 767880 ) N ;
    - u_bank2.u_high.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1680880 767880 ) N ;
    - u_bank3.u_low.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 866400 217440 ) FS ;
    - u_bank3.u_high.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1680880 217440 ) FS ;
    - u_freelist.u_sram.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 236640 1485010 ) N ;
    - u_link.u_macro RM_IHPSG13_2P_512x16_c2_bm_bist + FIXED ( 2729760 1300000 ) W ;
    - u_desc.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2588160 11340 ) FS ;
    - u_ingress.in_valid_q sg13g2_dfrbpq_1 + PLACED ( 900000 1505000 ) N ;
END COMPONENTS

PINS 6 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3406680 1034460 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1030260 ) N ;
    - eg_valid + NET eg_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 660660 ) N ;
    - al_valid + NET al_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3406680 900060 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2197920 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1700000 360 ) N ;
END PINS

NETS 0 ;
END NETS

END DESIGN
