# ==============================================================================
# floorplan_r90.def : bad placed design, a corner-turn macro in R90
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN matadi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1989120 2215080 ) ;
COMPONENTS 2 ;
    - u_corner_turn.u_tile_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1288980 ) E ;
    - u_bank_s0.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 10080 498960 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
