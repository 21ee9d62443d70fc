VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pagosa_l1d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2000 98000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - u_data_w0_q0.u_macro fakeram_256x128 + FIXED ( 2000 110000 ) FN ;
    - u_data_w1_q0.u_macro fakeram_256x128 + FIXED ( 20000 110000 ) FS ;
    - u_data_w2_q0.u_macro fakeram_256x128 + FIXED ( 38000 110000 ) FN ;
    - u_data_w3_q0.u_macro fakeram_256x128 + FIXED ( 56000 110000 ) N ;
    - u_tag_w0.u_macro fakeram7_256x34 + FIXED ( 76000 152000 ) N ;
    - u_tag_w1.u_macro fakeram7_256x34 + FIXED ( 76000 110000 ) N ;
    - u_data_w0_q1.u_macro fakeram_256x128 + FIXED ( 90000 110000 ) FN ;
    - u_data_w1_q1.u_macro fakeram_256x128 + FIXED ( 108000 110000 ) N ;
    - u_data_w2_q1.u_macro fakeram_256x128 + FIXED ( 126000 110000 ) FN ;
    - u_data_w3_q1.u_macro fakeram_256x128 + FIXED ( 144000 110000 ) N ;
    - u_data_w0_q2.u_macro fakeram_256x128 + FIXED ( 2000 2000 ) S ;
    - u_data_w1_q2.u_macro fakeram_256x128 + FIXED ( 20000 2000 ) FS ;
    - u_data_w2_q2.u_macro fakeram_256x128 + FIXED ( 38000 2000 ) S ;
    - u_data_w3_q2.u_macro fakeram_256x128 + FIXED ( 56000 2000 ) FS ;
    - u_tag_w2.u_macro fakeram7_256x34 + FIXED ( 76000 44000 ) FS ;
    - u_tag_w3.u_macro fakeram7_256x34 + FIXED ( 76000 2000 ) FS ;
    - u_data_w0_q3.u_macro fakeram_256x128 + FIXED ( 90000 2000 ) S ;
    - u_data_w1_q3.u_macro fakeram_256x128 + FIXED ( 108000 2000 ) FS ;
    - u_data_w2_q3.u_macro fakeram_256x128 + FIXED ( 126000 2000 ) S ;
    - u_data_w3_q3.u_macro fakeram_256x128 + FIXED ( 144000 2000 ) FS ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 170000 98000 ) N ;
    - second_flop SDFHx1_ASAP7_75t_L + PLACED ( 172000 98000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 100000 ) N ;
    - core_req0_valid + NET core_req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 200000 100000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 180000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 182000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 184000 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first_flop SE ) ( second_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - first_q ( first_flop QN ) ( second_flop SI ) ( second_flop D ) ( first_flop D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
