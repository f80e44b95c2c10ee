VERSION 5.8 ;
DESIGN hje_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

ROW ROW_0 asap7sc7p5t 1000 1000 N DO 333 BY 1 STEP 54 0 ;

COMPONENTS 15 ;
- u_ram fakeram_256x128 + FIXED ( 2000 12000 ) N ;
- clock_buf BUFx4_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
- u_buf0 BUFx4_ASAP7_75t_L + PLACED ( 6000 1000 ) N ;
- u_buf1 BUFx4_ASAP7_75t_L + PLACED ( 11000 1000 ) N ;
- u_buf2 BUFx4_ASAP7_75t_L + PLACED ( 1000 4000 ) N ;
- u_buf3 BUFx4_ASAP7_75t_L + PLACED ( 6000 4000 ) N ;
- u_buf4 BUFx4_ASAP7_75t_L + PLACED ( 11000 4000 ) N ;
- u_buf5 BUFx4_ASAP7_75t_L + PLACED ( 1000 7000 ) N ;
- u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 6000 7000 ) N ;
- u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 11000 7000 ) N ;
- u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 11000 10000 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 16000 1000 ) N ;
- FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 11000 13000 ) N ;
- FILLER_1 FILLERxp5_ASAP7_75t_L + PLACED ( 11000 16000 ) N ;
- DECAP_0 DECAPx1_ASAP7_75t_L + PLACED ( 14000 13000 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 )
  + PLACED ( 5000 0 ) N ;
END PINS

NETS 2 ;
- clk ( PIN clk ) ( clock_buf A ) ;
- clock_leaf ( clock_buf Y ) ( u_ram clk ) ;
END NETS

END DESIGN
