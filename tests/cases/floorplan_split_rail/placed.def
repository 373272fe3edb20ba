VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 292 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - west INVx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - east INVx1_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M1 ( 0 -9 ) ( 200 9 )
        + FIXED ( 2160 2430 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M1 ( 0 -9 ) ( 200 9 )
        + FIXED ( 2160 2160 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( west VDD ) ( east VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 9990 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 12150 2430 ) ( 18000 2430 ) ;
    - VSS ( PIN VSS ) ( west VSS ) ( east VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 18000 2160 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
