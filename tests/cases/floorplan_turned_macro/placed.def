VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pewee_sfd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 117570 N DO 4000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_bank0.u_sram.u_macro fakeram_256x128 + FIXED ( 40000 2160 ) FN ;
    - u_bank1.u_sram.u_macro fakeram_256x128 + FIXED ( 70000 2160 ) W ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
