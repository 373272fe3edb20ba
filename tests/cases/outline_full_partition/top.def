VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pewee_sfd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 900000 180000 ) ;
COMPONENTS 4 ;
    - u_lane0 sfd_lane + PLACED ( 0 100000 ) N ;
    - u_lane1 sfd_lane + PLACED ( 188356 100000 ) N ;
    - u_lane2 sfd_lane + PLACED ( 376712 100000 ) N ;
    - u_lane3 sfd_lane + PLACED ( 565068 100000 ) N ;
END COMPONENTS
END DESIGN
