# Block outline 3.24 um wider than the routed layout
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO achinsk_oq
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN achinsk_oq 0 0 ;
  SIZE 120.42 BY 234.36 ;
END achinsk_oq

END LIBRARY
