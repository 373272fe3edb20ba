VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pewee_sfd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 12 ;
    - u_top_0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_top_1 BUFx2_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - u_top_2 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_top_3 BUFx2_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - u_top_4 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_top_5 BUFx2_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - u_top_6 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_top_7 BUFx2_ASAP7_75t_R + PLACED ( 1890 0 ) N ;
    - u_lane0 sfd_lane + PLACED ( 0 10000 ) N ;
    - u_lane1 sfd_lane + PLACED ( 200000 10000 ) N ;
    - u_lane2 sfd_lane + PLACED ( 400000 10000 ) N ;
    - u_lane3 sfd_lane + PLACED ( 600000 10000 ) N ;
END COMPONENTS
END DESIGN
