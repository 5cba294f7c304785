# ==============================================================================
# hold_heavy.def : bad placed design, hold buffers on a quarter of the cell area
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN matadi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 98280 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 168 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 10080 11340 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 14400 11340 ) FS ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 18720 11340 ) FS ;
    - u_cell_a sg13g2_nand2_1 + PLACED ( 40320 11340 ) FS ;
    - u_cell_b sg13g2_buf_1 + PLACED ( 42240 11340 ) FS ;
    - rebuffer3 sg13g2_dlygate4sd3_1 + PLACED ( 44160 11340 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
