VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trk_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1745760 1092420 ) ;
ROW ROW_0 CoreSite 0 0 N DO 3637 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 721980 FS DO 3637 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_w0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 901080 ) N + HALO 9600 7560 9600 7560 ;
    - u_w1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 961280 901080 ) N + HALO 9600 7560 9600 7560 ;
    - u_w2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 539740 ) N + HALO 9600 7560 9600 7560 ;
    - u_t.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 961280 539740 ) S + HALO 9600 7560 9600 7560 ;
    - u_p.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 1149280 120000 ) N + HALO 9600 7560 9600 7560 ;
    - u_ctl.state_reg sg13g2_sdfrbpq_1 + PLACED ( 100320 0 ) N ;
    - u_ctl.count_reg sg13g2_sdfrbpq_1 + PLACED ( 110400 0 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + FIXED ( 1300320 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 720 )
        + FIXED ( 1302240 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -5000 0 ) ( 5000 1092420 )
        + FIXED ( 19000 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -5000 0 ) ( 5000 1092420 )
        + FIXED ( 56800 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 19000 0 ) ( * 1092420 ) + USE POWER ;
    - VSS ( * VSS ) + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 56800 0 ) ( * 1092420 ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( u_ctl.state_reg CLK ) ( u_ctl.count_reg CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_ctl.state_reg SCE ) ( u_ctl.count_reg SCE ) ;
    - state ( u_ctl.state_reg Q ) ( u_ctl.state_reg SCD ) ( u_ctl.state_reg D ) ;
    - count ( u_ctl.count_reg Q ) ( u_ctl.count_reg SCD ) ( u_ctl.count_reg D ) ;
END NETS
END DESIGN
