VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via4_5_2000_2000_2_3_480_480 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 50 50 50 50  + ROWCOL 2 3  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 5000 ) ( 100000 * )
      NEW Metal4 2000 + SHAPE STRIPE ( 10000 0 ) ( * 100000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 100000 * )
      NEW Metal4 0 + SHAPE STRIPE ( 10000 50000 ) via4_5_2000_2000_2_3_480_480 ;
END SPECIALNETS
END DESIGN
