VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sector_agent
  FOREIGN sector_agent 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2 0.084 2.024 ;
    END
  END apb_psel
  PIN h2d_req_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 4.916 2.024 5 ;
    END
  END h2d_req_addr[0]
  PIN h2d_req_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3 4.916 3.024 5 ;
    END
  END h2d_req_addr[1]
  PIN st_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 0 6.024 0.084 ;
    END
  END st_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1 0.5 1.8 4.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  3 0.5 3.8 4.5 ;
    END
  END VSS
  OBS
    LAYER M7 ;
      RECT  0.064 0.5 0.16 4.5 ;
      RECT  0.256 0.5 0.4 4.5 ;
    LAYER M8 ;
      RECT  0 0 10 5 ;
    LAYER M9 ;
      RECT  4.5 0.5 9.5 4.5 ;
  END
END sector_agent

END LIBRARY
