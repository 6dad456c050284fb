# ============================================================================
# cts.def  Partition stand-in with hold buffers on each interface
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amq_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;

COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_stream_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_count_flop SDFHx1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3240 810 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3780 810 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 4320 810 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
END COMPONENTS

PINS 4 ;
    - port_clk + NET port_clk + DIRECTION INPUT + USE CLOCK ;
    - axis_tvalid + NET axis_tvalid + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 11 ;
    - port_clk ( PIN port_clk ) ( u_stream_flop CLK ) ( u_count_flop CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_stream_flop SE ) ( u_count_flop SE ) + USE SIGNAL ;
    - axis_tvalid ( PIN axis_tvalid ) ( hold1 A ) + USE SIGNAL ;
    - stream_hold_1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - stream_hold_2 ( hold2 Y ) ( u_stream_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold4 A ) + USE SIGNAL ;
    - scan_in_hold ( hold4 Y ) ( u_stream_flop SI ) + USE SIGNAL ;
    - stream_q ( u_stream_flop QN ) ( hold3 A ) + USE SIGNAL ;
    - shift_hold ( hold3 Y ) ( u_count_flop SI ) + USE SIGNAL ;
    - count_q ( u_count_flop QN ) ( hold5 A ) + USE SIGNAL ;
    - count_hold ( hold5 Y ) ( u_count_flop D ) + USE SIGNAL ;
END NETS

END DESIGN
