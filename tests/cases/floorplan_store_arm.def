# ==============================================================================
# floorplan_store_arm.def : bad placed design, an exponent flop in the arm
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN matadi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1889760 2215080 ) ;
COMPONENTS 2 ;
    - u_corner_turn.u_tile_0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1288980 ) FS ;
    - u_exponents.g_buffer\[0\].g_group\[3\].entry\[5\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 960000 1500660 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
