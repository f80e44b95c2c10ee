VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hje ;
UNITS DISTANCE MICRONS 1000 ;

PROPERTYDEFINITIONS
    DESIGN core_margin REAL 0.5 ;
END PROPERTYDEFINITIONS

DIEAREA ( 0 0 ) ( 6656 20000 ) ;

TRACKS X 16 DO 104 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M7 ;
TRACKS X 12 DO 166 STEP 40 LAYER M6 ;

PINS 1 ;
    - result[0] + NET result[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 200 )
        + FIXED ( 1040 0 ) N ;
END PINS

BLOCKAGES 6 ;
    - LAYER M7 RECT ( 0 0 ) ( 1024 20000 ) ;
    - LAYER M7 RECT ( 3072 0 ) ( 4096 20000 ) ;
    - LAYER M7 RECT ( 6144 0 ) ( 6656 20000 ) ;
    - LAYER M7 EXCEPTPGNET RECT ( 4096 2000 ) ( 6656 20000 ) ;
    - PLACEMENT RECT ( 500 19000 ) ( 6156 19500 ) ;
    - PLACEMENT + SOFT RECT ( 500 9000 ) ( 6156 10000 ) ;
END BLOCKAGES

END DESIGN
