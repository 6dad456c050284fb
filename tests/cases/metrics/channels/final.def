# ============================================================================
# final.def  Top stand-in with a 15 um channel between two partitions
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arras_amq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 5400 ) ;

COMPONENTS 2 ;
    - u_port0 amq_port + FIXED ( 1080 1080 ) N ;
    - u_port1 amq_port + FIXED ( 18240 1080 ) N ;
END COMPONENTS

END DESIGN
