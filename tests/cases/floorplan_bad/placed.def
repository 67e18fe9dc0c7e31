VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dinslaken_svc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3500000 1750000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 7000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 7000 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - u_delay.u_bank0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100000 1600000 ) N ;
    - u_trl.u_edge.u_line0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1000000 1330000 ) FS ;
    - u_trl.u_remap.u_cache0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2400000 600000 ) E ;
    - u_trl.u_corr.sum_q_0 sg13g2_dfrbpq_1 + PLACED ( 3400000 1500000 ) N ;
    - u_comp.scan_a0 sg13g2_sdfrbpq_1 + PLACED ( 2000000 1500000 ) N ;
    - u_comp.scan_a1 sg13g2_sdfrbpq_1 + PLACED ( 2010000 1500000 ) N ;
    - u_comp.scan_a2 sg13g2_sdfrbpq_1 + PLACED ( 2020000 1500000 ) N ;
    - u_trl.u_corr.scan_t0 sg13g2_sdfrbpq_1 + PLACED ( 1500000 700000 ) N ;
    - u_trl.u_corr.scan_t1 sg13g2_sdfrbpq_1 + PLACED ( 1510000 700000 ) N ;
    - u_trl.u_port.scan_t2 sg13g2_sdfrbpq_1 + PLACED ( 1520000 700000 ) N ;
    - u_trl.u_corr.scan_t3 sg13g2_sdfrbpq_1 + PLACED ( 1530000 700000 ) N ;
    - u_trl.u_corr.scan_t4 sg13g2_sdfrbpq_1 + PLACED ( 1540000 700000 ) N ;
    - u_trl.u_corr.scan_t5 sg13g2_sdfrbpq_1 + PLACED ( 1550000 700000 ) N ;
    - u_trl.u_sync.stage1_q sg13g2_sdfrbpq_1 + PLACED ( 1560000 700000 ) N ;
    - u_clamp_scan.u_bit4 sg13g2_and2_1 + PLACED ( 3400000 500000 ) N ;
    - u_trl.u_remap.u_cache1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1100000 12000 ) N ;
    - u_trl.u_remap.u_cache2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1000000 1460000 ) N ;
END COMPONENTS
PINS 18 ;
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
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 3000000 500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 3020000 500 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 3040000 500 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 3060000 500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 3080000 500 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 3100000 500 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 3120000 500 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 3140000 500 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 3160000 500 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 3180000 500 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 300000 ) N ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -500 -100 ) ( 500 100 ) + PLACED ( 500 320000 ) N ;
END PINS
REGIONS 1 ;
    - PD_TRL ( 10080 11340 ) ( 3304800 1447740 ) + TYPE FENCE ;
END REGIONS
GROUPS 1 ;
    - PD_TRL u_trl.u_corr.sum_q_0 u_trl.u_corr.scan_t0 u_trl.u_corr.scan_t1 u_trl.u_port.scan_t2 u_trl.u_corr.scan_t3 u_trl.u_corr.scan_t4 u_trl.u_corr.scan_t5 u_trl.u_sync.stage1_q + REGION PD_TRL ;
END GROUPS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 100000 1580000 ) ( 884480 1600000 ) ;
END BLOCKAGES
NETS 19 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_comp.scan_a0 SCD ) + USE SIGNAL ;
    - n_a0 ( u_comp.scan_a0 Q ) ( u_comp.scan_a1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_comp.scan_a1 Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_trl.u_corr.scan_t0 SCD ) + USE SIGNAL ;
    - n_t0 ( u_trl.u_corr.scan_t0 Q ) ( u_comp.scan_a2 SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_comp.scan_a2 Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_trl.u_corr.scan_t1 SCD ) + USE SIGNAL ;
    - n_t1 ( u_trl.u_corr.scan_t1 Q ) ( u_trl.u_port.scan_t2 SCD ) + USE SIGNAL ;
    - n_t2 ( u_trl.u_port.scan_t2 Q ) ( u_clamp_scan.u_bit4 A ) + USE SIGNAL ;
    - clamp_n ( u_clamp_scan.u_bit4 B ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_clamp_scan.u_bit4 X ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_trl.u_corr.scan_t4 SCD ) + USE SIGNAL ;
    - n_t4 ( u_trl.u_corr.scan_t4 Q ) ( u_trl.u_corr.scan_t3 SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_trl.u_corr.scan_t3 Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_trl.u_corr.scan_t5 SCD ) + USE SIGNAL ;
    - n_t5 ( u_trl.u_corr.scan_t5 Q ) ( u_trl.u_sync.stage1_q SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_trl.u_sync.stage1_q Q ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_comp.scan_a0 CLK ) ( u_comp.scan_a1 CLK ) ( u_comp.scan_a2 CLK ) ( u_trl.u_corr.scan_t0 CLK ) ( u_trl.u_corr.scan_t1 CLK ) ( u_trl.u_corr.scan_t3 CLK ) ( u_trl.u_corr.scan_t4 CLK ) ( u_trl.u_corr.scan_t5 CLK ) ( u_trl.u_sync.stage1_q CLK ) + USE SIGNAL ;
    - clk_fabric ( PIN clk_fabric ) ( u_trl.u_port.scan_t2 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
