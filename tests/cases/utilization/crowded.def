# ============================================================================
# crowded.def - planted fault: four rows packed to 87.5%
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mls_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 28 ;
    - flop_0_0 SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
    - flop_0_1 SDFHx1_ASAP7_75t_L + PLACED ( 1350 0 ) FS ;
    - flop_0_2 SDFHx1_ASAP7_75t_L + PLACED ( 2700 0 ) FS ;
    - flop_0_3 SDFHx1_ASAP7_75t_L + PLACED ( 4050 0 ) FS ;
    - flop_0_4 SDFHx1_ASAP7_75t_L + PLACED ( 5400 0 ) FS ;
    - flop_0_5 SDFHx1_ASAP7_75t_L + PLACED ( 6750 0 ) FS ;
    - flop_0_6 SDFHx1_ASAP7_75t_L + PLACED ( 8100 0 ) FS ;
    - flop_1_0 SDFHx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - flop_1_1 SDFHx1_ASAP7_75t_L + PLACED ( 1350 270 ) N ;
    - flop_1_2 SDFHx1_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
    - flop_1_3 SDFHx1_ASAP7_75t_L + PLACED ( 4050 270 ) N ;
    - flop_1_4 SDFHx1_ASAP7_75t_L + PLACED ( 5400 270 ) N ;
    - flop_1_5 SDFHx1_ASAP7_75t_L + PLACED ( 6750 270 ) N ;
    - flop_1_6 SDFHx1_ASAP7_75t_L + PLACED ( 8100 270 ) N ;
    - flop_2_0 SDFHx1_ASAP7_75t_L + PLACED ( 0 540 ) FS ;
    - flop_2_1 SDFHx1_ASAP7_75t_L + PLACED ( 1350 540 ) FS ;
    - flop_2_2 SDFHx1_ASAP7_75t_L + PLACED ( 2700 540 ) FS ;
    - flop_2_3 SDFHx1_ASAP7_75t_L + PLACED ( 4050 540 ) FS ;
    - flop_2_4 SDFHx1_ASAP7_75t_L + PLACED ( 5400 540 ) FS ;
    - flop_2_5 SDFHx1_ASAP7_75t_L + PLACED ( 6750 540 ) FS ;
    - flop_2_6 SDFHx1_ASAP7_75t_L + PLACED ( 8100 540 ) FS ;
    - flop_3_0 SDFHx1_ASAP7_75t_L + PLACED ( 0 810 ) N ;
    - flop_3_1 SDFHx1_ASAP7_75t_L + PLACED ( 1350 810 ) N ;
    - flop_3_2 SDFHx1_ASAP7_75t_L + PLACED ( 2700 810 ) N ;
    - flop_3_3 SDFHx1_ASAP7_75t_L + PLACED ( 4050 810 ) N ;
    - flop_3_4 SDFHx1_ASAP7_75t_L + PLACED ( 5400 810 ) N ;
    - flop_3_5 SDFHx1_ASAP7_75t_L + PLACED ( 6750 810 ) N ;
    - flop_3_6 SDFHx1_ASAP7_75t_L + PLACED ( 8100 810 ) N ;
END COMPONENTS
END DESIGN
