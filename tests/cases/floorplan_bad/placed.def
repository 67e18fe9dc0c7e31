VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dinslaken_svc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3500000 1750000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 7000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 7000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_delay.u_bank0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100000 1600000 ) N ;
    - u_trl.u_edge.u_line0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1000000 1330000 ) FS ;
    - u_trl.u_remap.u_cache0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2400000 600000 ) E ;
    - u_trl.u_corr.sum_q_0 sg13g2_dfrbpq_1 + PLACED ( 3400000 1500000 ) N ;
END COMPONENTS
PINS 6 ;
    - in_tdata[0] + NET in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 500000 500 ) N ;
    - out_tvalid + NET out_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -500 -100 ) ( 500 100 ) + PLACED ( 3499500 1600000 ) N ;
    - VDD_TRL_south_0 + NET VDD_TRL + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1640 -5000 ) ( 1640 5000 ) + FIXED ( 400000 5000 ) N ;
    - VDD_TRL_south_1 + NET VDD_TRL + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1640 -5000 ) ( 1640 5000 ) + FIXED ( 1000000 5000 ) N ;
    - VDD_TRL_south_2 + NET VDD_TRL + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1640 -5000 ) ( 1640 5000 ) + FIXED ( 1600000 5000 ) N ;
    - VDD_TRL_south_3 + NET VDD_TRL + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal1 ( -1640 -5000 ) ( 1640 5000 ) + FIXED ( 2200000 5000 ) N ;
END PINS
REGIONS 1 ;
    - PD_TRL ( 10080 11340 ) ( 3304800 1447740 ) + TYPE FENCE ;
END REGIONS
GROUPS 1 ;
    - PD_TRL u_trl.u_corr.sum_q_0 + REGION PD_TRL ;
END GROUPS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 100000 1580000 ) ( 884480 1600000 ) ;
END BLOCKAGES
END DESIGN
