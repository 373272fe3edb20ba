VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1770 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - good INVx1_ASAP7_75t_R + PLACED ( 10044 2160 ) N ;
    - swapped INVx1_ASAP7_75t_R + PLACED ( 20034 2160 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
    - VDD ( good VDD ) ( swapped VDD ) ( swapped VSS ) + USE POWER ;
    - VSS ( good VSS ) ( tap VSS ) + USE GROUND ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
