VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO occlusion_pme
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.98 4.916 5.002 5 ;
    END
  END clk_core
  PIN host_wr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.98 4.916 3.002 5 ;
    END
  END host_wr_data[0]
  PIN host_wr_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.98 4.916 7.002 5 ;
    END
  END host_wr_ready
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.5 2.5 0.584 2.524 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 1 0 2.6 5 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT 0 0 10 5 ;
    LAYER M9 ;
     RECT 0 0 10 5 ;
  END
END occlusion_pme

END LIBRARY
