VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pewee_sfd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 140000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5475 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_lane0 sfd_lane + FIXED ( 10000 97840 ) N ;
    - u_bank0.u_sram.u_macro fakeram_256x128 + FIXED ( 20000 20000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
