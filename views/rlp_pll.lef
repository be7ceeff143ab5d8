# rlp_pll abstract
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rlp_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN rlp_pll 0 0 ;
  SIZE 30.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN cfg_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.080 0.240 10.104 ;
    END
  END cfg_clk
  PIN cfg_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.040 0.240 11.064 ;
    END
  END cfg_enable
  PIN cfg_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.000 0.240 12.024 ;
    END
  END cfg_div[0]
  PIN cfg_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.960 0.240 12.984 ;
    END
  END cfg_div[1]
  PIN cfg_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.920 0.240 13.944 ;
    END
  END cfg_div[2]
  PIN cfg_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.880 0.240 14.904 ;
    END
  END cfg_div[3]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.840 0.240 15.864 ;
    END
  END lock
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 15.000 0.000 15.024 0.240 ;
    END
  END ref_clk
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 15.000 29.760 15.024 30.000 ;
    END
  END clk_out
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.000 24.000 29.000 25.600 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.000 4.400 29.000 6.000 ;
    END
  END VSSA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 30.000 30.000 ;
  END
END rlp_pll

END LIBRARY
