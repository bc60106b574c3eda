VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_two_nets ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 2 ;
    - via5_6_case + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 420 420  + ROWCOL 1 2  ;
    - via6_7_case + VIARULE viaTop2Array + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 650 500 500 1170  + ROWCOL 3 6  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -7500 -7500 ) ( 7500 7500 )
        + FIXED ( 7500 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -7500 -7500 ) ( 7500 7500 )
        + FIXED ( 7500 150000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 15000 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 100000 0 ) ( 100000 200000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 200000 50000 )
      NEW TopMetal2 0 + SHAPE STRIPE ( 100000 100000 ) via6_7_case
      NEW TopMetal1 0 + SHAPE STRIPE ( 100000 50000 ) via5_6_case ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal2 15000 + SHAPE STRIPE ( 0 150000 ) ( 200000 150000 ) ;
END SPECIALNETS
END DESIGN
