VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17000 8000 ) ;
VIAS 1 ;
    - via12 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 2 ;
    - g_ram\[0\].u_ram ram + FIXED ( 1000 2000 ) N ;
    - inv0 INVx1 + SOURCE DIST + PLACED ( 300 270 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 100 1000 ) ( 16900 1000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 17000 * ) via12 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 100 2000 ) ( 16900 2000 ) ;
END SPECIALNETS
END DESIGN
