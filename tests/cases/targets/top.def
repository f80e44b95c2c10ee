VERSION 5.8 ;
DESIGN hje ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24576 20480 ) ;

ROW ROW_0 asap7sc7p5t 1000 1000 N DO 418 BY 1 STEP 54 0 ;
TRACKS X 16 DO 384 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 320 STEP 64 LAYER M7 ;

COMPONENTS 9 ;
- u_slice0 hje_slice + FIXED ( 1000 5000 ) N ;
- u_slice1 hje_slice + FIXED ( 13000 5000 ) N ;
- u_slice2 hje_slice + FIXED ( 1000 13000 ) N ;
- u_slice3 hje_slice + FIXED ( 13000 13000 ) N ;
- u_queue fakeregfile_64x64 + FIXED ( 2000 1000 ) N ;
- u_buf0 BUFx4_ASAP7_75t_L + PLACED ( 6000 1000 ) N ;
- u_buf1 BUFx4_ASAP7_75t_L + PLACED ( 11000 1000 ) N ;
- u_buf2 BUFx4_ASAP7_75t_L + PLACED ( 16000 1000 ) N ;
- u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 19000 1000 ) N ;
END COMPONENTS

PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
  + LAYER M7 ( -272 -10240 ) ( 272 10240 )
  + FIXED ( 2048 10240 ) N ;
END PINS

BLOCKAGES 8 ;
- LAYER M7 RECT ( 0 0 ) ( 1024 20480 ) ;
- LAYER M7 RECT ( 3072 0 ) ( 4096 20480 ) ;
- LAYER M7 RECT ( 6144 0 ) ( 7168 20480 ) ;
- LAYER M7 RECT ( 9216 0 ) ( 10240 20480 ) ;
- LAYER M7 RECT ( 12288 0 ) ( 13312 20480 ) ;
- LAYER M7 RECT ( 15360 0 ) ( 16384 20480 ) ;
- LAYER M7 RECT ( 18432 0 ) ( 19456 20480 ) ;
- LAYER M7 RECT ( 21504 0 ) ( 22528 20480 ) ;
END BLOCKAGES

SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 2048 0 ) ( 2048 20480 )
  NEW M7 544 + SHAPE STRIPE ( 5120 0 ) ( 5120 20480 ) ;
END SPECIALNETS

NETS 1 ;
- n1 ( u_buf0 Y ) ( u_buf1 A )
  + ROUTED M7 ( 2560 3000 ) ( * 9000 ) ;
END NETS

END DESIGN
