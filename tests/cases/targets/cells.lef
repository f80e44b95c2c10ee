VERSION 5.8 ;

MACRO BUFx4_ASAP7_75t_L
  CLASS CORE ;
  SIZE 5.0 BY 3.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx4_ASAP7_75t_L

MACRO INVx1_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 5.0 BY 3.0 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_SL

MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE WELLTAP ;
  SIZE 0.5 BY 3.0 ;
END TAPCELL_ASAP7_75t_L

MACRO FILLERxp5_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 5.0 BY 3.0 ;
END FILLERxp5_ASAP7_75t_L

MACRO DECAPx1_ASAP7_75t_L
  CLASS CORE SPACER ;
  SIZE 5.0 BY 3.0 ;
END DECAPx1_ASAP7_75t_L

MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 6.0 BY 6.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END fakeram_256x128

MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 2.0 BY 2.0 ;
END fakeregfile_64x64

MACRO hje_slice
  CLASS BLOCK ;
  SIZE 10.0 BY 6.0 ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END hje_slice

END LIBRARY
