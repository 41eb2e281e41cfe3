# ============================================================================
# qce_pll.lef -- abstract of the core clock PLL
# ============================================================================

# Output range 100 to 900 MHz (fb_div 1 to 9 from the 100 MHz reference)

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO qce_pll
  CLASS BLOCK ;
  FOREIGN qce_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 60.000 BY 60.000 ;
  SYMMETRY X Y ;

  # Signal pins on the right edge, centred on M4 tracks
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 59.760 18.000 60.000 18.024 ;
    END
  END ref_clk

  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 59.760 24.000 60.000 24.024 ;
    END
  END clk_out

  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.760 30.000 60.000 30.024 ;
    END
  END lock

  PIN fb_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.760 31.920 60.000 31.944 ;
    END
  END fb_div[0]

  PIN fb_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.760 33.840 60.000 33.864 ;
    END
  END fb_div[1]

  PIN fb_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.760 35.760 60.000 35.784 ;
    END
  END fb_div[2]

  PIN fb_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.760 37.680 60.000 37.704 ;
    END
  END fb_div[3]

  PIN fb_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.760 39.600 60.000 39.624 ;
    END
  END fb_div[4]

  PIN fb_div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.760 41.520 60.000 41.544 ;
    END
  END fb_div[5]

  PIN bypass
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.760 43.440 60.000 43.464 ;
    END
  END bypass

  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 59.760 45.360 60.000 45.384 ;
    END
  END reset

  # Supply straps on M5 over the full height, for a grid from M6 up
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  2.160 0.000  2.664 60.000 ;
        RECT 11.760 0.000 12.264 60.000 ;
        RECT 21.360 0.000 21.864 60.000 ;
        RECT 30.960 0.000 31.464 60.000 ;
        RECT 40.560 0.000 41.064 60.000 ;
        RECT 50.160 0.000 50.664 60.000 ;
    END
  END VDDPLL

  PIN VSSPLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  6.960 0.000  7.464 60.000 ;
        RECT 16.560 0.000 17.064 60.000 ;
        RECT 26.160 0.000 26.664 60.000 ;
        RECT 35.760 0.000 36.264 60.000 ;
        RECT 45.360 0.000 45.864 60.000 ;
        RECT 54.960 0.000 55.464 60.000 ;
    END
  END VSSPLL

  # No wiring of the top on M1 to M4 over the body
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 60.000 60.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 60.000 60.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 60.000 60.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 60.000 60.000 ;
  END

END qce_pll

END LIBRARY
