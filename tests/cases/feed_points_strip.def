VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feed_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 90000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 14472 7080 ) ( 14472 88080 )
      NEW M9 2000 + SHAPE STRIPE ( 34488 7080 ) ( 34488 88080 )
      NEW M9 2000 + SHAPE STRIPE ( 54504 7080 ) ( 54504 88080 )
      NEW M9 2000 + SHAPE STRIPE ( 74520 7080 ) ( 74520 88080 )
      NEW M9 2000 + SHAPE STRIPE ( 94536 7080 ) ( 94536 88080 )
      NEW M8 2000 + SHAPE STRIPE ( 1000 8080 ) ( 99000 8080 )
      NEW M8 0 + SHAPE STRIPE ( 14472 8080 ) via8_9_2000_2000_17_18_114_114
    ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 4464 2080 ) ( 4464 83080 )
      NEW M9 2000 + SHAPE STRIPE ( 24480 2080 ) ( 24480 83080 )
      NEW M9 2000 + SHAPE STRIPE ( 44496 2080 ) ( 44496 83080 )
      NEW M9 2000 + SHAPE STRIPE ( 64512 2080 ) ( 64512 83080 )
      NEW M9 2000 + SHAPE STRIPE ( 84528 2080 ) ( 84528 83080 )
      NEW M8 2000 + SHAPE STRIPE ( 1000 13080 ) ( 99000 13080 )
      NEW M8 0 + SHAPE STRIPE ( 4464 13080 ) via8_9_2000_2000_17_18_114_114
    ;
END SPECIALNETS
END DESIGN
