# ============================================================================
# amq_port.lef  Abstract of the channel check's partition stand-in
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO amq_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.16 BY 1.08 ;
END amq_port

END LIBRARY
