VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO loach_ptm
  FOREIGN loach_ptm 0 0 ;
  CLASS BLOCK ;
  SIZE 208.332 BY 129.6 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.16 0 104.184 0.2 ;
    END
  END clk_core
  PIN dac_ch0_bin0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  208.132 21.024 208.332 21.048 ;
    END
  END dac_ch0_bin0[0]
  PIN fe_ch0_q1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.456 0.2 9.48 ;
    END
  END fe_ch0_q1[0]
  PIN pm_ch0_phase0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.168 64.6 105.192 64.8 ;
    END
  END pm_ch0_phase0[0]
  PIN pm_ch1_phase0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  103.966 65.808 104.166 65.832 ;
    END
  END pm_ch1_phase0[0]
  PIN reg_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.056 0 67.08 0.2 ;
    END
  END reg_ack
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  2.28 1.071 3.88 128.529 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  5.48 1.071 7.08 128.529 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 208.332 129.6 ;
    LAYER M2 ;
     RECT  0 0 208.332 129.6 ;
  END
END loach_ptm

END LIBRARY
