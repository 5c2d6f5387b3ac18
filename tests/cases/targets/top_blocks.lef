VERSION 5.7 ;
BUSBITCHARS "[]" ;

MACRO epoch_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 66.000 BY 112.000 ;
END epoch_bank

MACRO slot_tracker
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.000 BY 103.000 ;
END slot_tracker

END LIBRARY
