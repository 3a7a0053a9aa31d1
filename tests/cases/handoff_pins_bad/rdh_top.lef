VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO rdh_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 30.1 0.084 30.26 ;
    END
  END clk
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 40 20.1 40.084 20.26 ;
    END
  END s_axis_tdata[0]
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0 24.1 0.084 24.26 ;
    END
  END ahb_hsel
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 25.1 0.084 25.26 ;
    END
  END m_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 22.1 0.084 22.26 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 10 1 11.6 49 ;
        RECT 60 1 61.6 49 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 35 1 36.6 49 ;
        RECT 85 1 86.6 49 ;
      LAYER M8 ;
        RECT 80 1 81.6 49 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 100 50 ;
  END
END rdh_top
END LIBRARY
