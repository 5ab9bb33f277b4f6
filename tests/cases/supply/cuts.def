VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN supply_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 2 ;
    - via1_2_4000_440_1_10_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 10  ;
    - via1_2_single + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 1  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -2000 -1000 ) ( 2000 1000 )
        + FIXED ( 10000 19000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER Metal2 ( -2000 -1000 ) ( 2000 1000 )
        + FIXED ( 5000 19000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 4000 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 )
      NEW Metal1 300 + SHAPE STRIPE ( 0 12000 ) ( 20000 12000 )
      NEW Metal2 4000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 5000 ) via1_2_single ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 7560 ) ( 20000 7560 )
      NEW Metal2 4000 + SHAPE STRIPE ( 5000 0 ) ( 5000 20000 )
      NEW Metal3 2000 + SHAPE STRIPE ( 0 15000 ) ( 20000 15000 )
      NEW Metal1 0 + SHAPE STRIPE ( 5000 7560 ) via1_2_4000_440_1_10_410_410 ;
END SPECIALNETS
END DESIGN
