VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfd_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1350 1350 N DO 320 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - lane_a SDFHx1_ASAP7_75t_L + PLACED ( 2000 1350 ) N ;
    - core_b SDFHx1_ASAP7_75t_L + PLACED ( 4000 1350 ) N ;
    - core_c SDFHx1_ASAP7_75t_L + PLACED ( 6000 1350 ) N ;
    - out_0 BUFx2_ASAP7_75t_R + PLACED ( 8000 1350 ) N ;
    - out_1 BUFx2_ASAP7_75t_R + PLACED ( 9000 1350 ) N ;
    - core_tree BUFx4_ASAP7_75t_R + PLACED ( 10000 1350 ) N ;
END COMPONENTS
PINS 8 ;
    - rate_a + NET rate_a + DIRECTION INPUT + USE SIGNAL + PLACED ( 1000 0 ) N ;
    - rate_b + NET rate_b + DIRECTION INPUT + USE SIGNAL + PLACED ( 1200 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PLACED ( 1400 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PLACED ( 1600 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PLACED ( 1800 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PLACED ( 2000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 2200 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PLACED ( 2400 0 ) N ;
END PINS
NETS 11 ;
    - rate_a ( PIN rate_a ) ( lane_a CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( core_tree A ) + USE SIGNAL ;
    - core_tree_out ( core_tree Y ) ( core_b CLK ) ( core_c CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( lane_a SE ) ( core_b SE ) ( core_c SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( lane_a SI ) + USE SIGNAL ;
    - a_qn ( lane_a QN ) ( core_b SI ) + USE SIGNAL ;
    - b_qn ( core_b QN ) ( out_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( core_c SI ) + USE SIGNAL ;
    - c_qn ( core_c QN ) ( out_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( out_1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
