VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1350 38340 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_exp_fifo.u_mask.u_macro fakeregfile_64x64 + FIXED ( 50004 1350 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
