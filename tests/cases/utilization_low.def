# ==============================================================================
# utilization_low.def : bad placed design, a small L holding two cells
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN matadi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 98280 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 168 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 FS DO 168 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 FS DO 168 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 FS DO 168 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 N DO 168 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 FS DO 84 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 FS DO 84 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 FS DO 84 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 FS DO 84 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 FS DO 84 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 N DO 84 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 FS DO 84 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 N DO 84 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_cell_a sg13g2_nand2_1 + PLACED ( 20160 11340 ) FS ;
    - u_cell_b sg13g2_buf_1 + PLACED ( 24960 11340 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
