VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1770 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_exp_fifo.u_data.u_macro fakeregfile_64x64 + FIXED ( 20000 2160 ) FN ;
    - u_exp_fifo.u_mask.u_macro fakeregfile_64x64 + FIXED ( 92000 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
