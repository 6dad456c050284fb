# ============================================================================
# scan_swap.def  Partition stand-in filled to half its core
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amq_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;

ROW ROW_0 asap7sc7p5t 0 0 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 40 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - u_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 0 810 ) N ;
END COMPONENTS

END DESIGN
