# Stand-in view written from the block's PLL figures; the clocking team's view replaces it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kiensa_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN kiensa_pll 0 0 ;
  SIZE 30.000 BY 25.000 ;
  SYMMETRY X Y ;

  # SIGNAL PINS, NORTH EDGE, M5 TRACKS
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 8.640 24.760 8.664 25.000 ;
    END
  END ref_clk
  PIN fb_div[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.600 24.760 9.624 25.000 ;
    END
  END fb_div[6]
  PIN fb_div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.560 24.760 10.584 25.000 ;
    END
  END fb_div[5]
  PIN fb_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.520 24.760 11.544 25.000 ;
    END
  END fb_div[4]
  PIN fb_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.480 24.760 12.504 25.000 ;
    END
  END fb_div[3]
  PIN fb_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.440 24.760 13.464 25.000 ;
    END
  END fb_div[2]
  PIN fb_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.400 24.760 14.424 25.000 ;
    END
  END fb_div[1]
  PIN fb_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.360 24.760 15.384 25.000 ;
    END
  END fb_div[0]
  PIN ref_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.320 24.760 16.344 25.000 ;
    END
  END ref_div[3]
  PIN ref_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.280 24.760 17.304 25.000 ;
    END
  END ref_div[2]
  PIN ref_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.240 24.760 18.264 25.000 ;
    END
  END ref_div[1]
  PIN ref_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.200 24.760 19.224 25.000 ;
    END
  END ref_div[0]
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.160 24.760 20.184 25.000 ;
    END
  END en
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 21.120 24.760 21.144 25.000 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.080 24.760 22.104 25.000 ;
    END
  END lock

  # ANALOG SUPPLY, M7 STRIPES
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 3.712 1.000 4.256 23.500 ;
        RECT 12.672 1.000 13.216 23.500 ;
        RECT 21.632 1.000 22.176 23.500 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 8.192 1.000 8.736 23.500 ;
        RECT 17.152 1.000 17.696 23.500 ;
        RECT 26.112 1.000 26.656 23.500 ;
    END
  END VSSA

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 25.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 25.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 25.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 25.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 24.640 ;
      RECT 0.000 24.640 8.544 25.000 ;
      RECT 8.760 24.640 9.504 25.000 ;
      RECT 9.720 24.640 10.464 25.000 ;
      RECT 10.680 24.640 11.424 25.000 ;
      RECT 11.640 24.640 12.384 25.000 ;
      RECT 12.600 24.640 13.344 25.000 ;
      RECT 13.560 24.640 14.304 25.000 ;
      RECT 14.520 24.640 15.264 25.000 ;
      RECT 15.480 24.640 16.224 25.000 ;
      RECT 16.440 24.640 17.184 25.000 ;
      RECT 17.400 24.640 18.144 25.000 ;
      RECT 18.360 24.640 19.104 25.000 ;
      RECT 19.320 24.640 20.064 25.000 ;
      RECT 20.280 24.640 21.024 25.000 ;
      RECT 21.240 24.640 21.984 25.000 ;
      RECT 22.200 24.640 30.000 25.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 25.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 30.000 0.900 ;
      RECT 0.000 23.600 30.000 25.000 ;
      RECT 0.000 0.900 3.612 23.600 ;
      RECT 4.356 0.900 8.092 23.600 ;
      RECT 8.836 0.900 12.572 23.600 ;
      RECT 13.316 0.900 17.052 23.600 ;
      RECT 17.796 0.900 21.532 23.600 ;
      RECT 22.276 0.900 26.012 23.600 ;
      RECT 26.756 0.900 30.000 23.600 ;
  END
END kiensa_pll

END LIBRARY
