VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 site 0 0 N DO 10 BY 1 STEP 100 0 ;
VIAS 1 ;
    - via67 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
END VIAS
COMPONENTS 3 ;
    - u_slice0 blk + FIXED ( 2000 10000 ) N ;
    - u_slice1 blk + FIXED ( 21000 10000 ) N ;
    - buf0 BUFx2 + PLACED ( 500 500 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -14000 ) ( 272 14000 )
        + FIXED ( 5000 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M7 ( -272 -14000 ) ( 272 14000 )
        + FIXED ( 6000 15000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 5000 1000 ) ( 5000 29000 )
      NEW M6 0 + SHAPE STRIPE ( 5000 11000 ) via67 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 6000 1000 ) ( 6000 29000 )
      NEW M6 0 + SHAPE STRIPE ( 6000 12000 ) via67 ;
END SPECIALNETS
END DESIGN
