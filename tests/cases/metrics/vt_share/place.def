# ============================================================================
# place.def  Partition stand-in with most cells in SLVT
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amq_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;

COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 540 540 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 8640 540 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 7560 540 ) N ;
    - decap_0 DECAPx2_ASAP7_75t_SL + PLACED ( 7560 810 ) N ;
    - decap_1 DECAPx4_ASAP7_75t_SL + PLACED ( 7560 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 3240 540 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_SL + PLACED ( 3780 540 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 4320 540 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 4860 540 ) N ;
    - u_spare INVx1_ASAP7_75t_SL ;
END COMPONENTS

END DESIGN
