# Block view with a packet-memory pin on the west edge and a test pin on M4
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO achinsk_oq
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN achinsk_oq 0 0 ;
  SIZE 117.18 BY 234.36 ;
  PIN lane0_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 200.016 0.216 200.04 ;
    END
  END lane0_valid
  PIN pm_wr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 100.016 0.216 100.04 ;
    END
  END pm_wr_valid
  PIN pm_slot_grant
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 116.964 100.5 117.18 100.532 ;
    END
  END pm_slot_grant
  PIN fabric_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 29.28 234.144 29.304 234.36 ;
    END
  END fabric_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 60.0 234.144 60.216 234.36 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 0 10 117.18 11 ;
    END
  END VDD
END achinsk_oq

END LIBRARY
