VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO sfd_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.0 BY 40.0 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.0 0.0 1.12 40.0 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 2.0 0.0 2.12 40.0 ;
    END
  END VSS
END sfd_lane
END LIBRARY
