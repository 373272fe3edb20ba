VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 10 ;
    - u_a BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u_d DFFHQNx1_ASAP7_75t_L + PLACED ( 810 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
END COMPONENTS
END DESIGN
