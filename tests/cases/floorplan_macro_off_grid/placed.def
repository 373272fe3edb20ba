VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfd_lane ;
UNITS DISTANCE MICRONS 2000 ;
DIEAREA ( 0 0 ) ( 200000 80000 ) ;
ROW ROW_0 asap7sc7p5t 4320 4320 N DO 1770 BY 1 STEP 108 0 ;
COMPONENTS 1 ;
    - u_exp_fifo.u_mask.u_macro fakeregfile_64x64 + FIXED ( 100001 4320 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
