VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN buckram_dix ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 37800 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_engine_0.u_residue_lo.u_macro fakeregfile_128x64 + FIXED ( 10000 2160 ) FS ;
    - stray_flop SDFHx1_ASAP7_75t_R + PLACED ( 18400 20000 ) N ;
    - edge_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 45000 20000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 20000 ) W ;
    - m_data_wdata[0] + NET m_data_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + PLACED ( 60000 10000 ) W ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 40000 ) S ;
END PINS
NETS 4 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( stray_flop D ) + USE SIGNAL ;
    - stray_q ( stray_flop QN ) ( stray_flop SI ) ( PIN m_data_wdata[0] ) + USE SIGNAL ;
    - edge_q ( edge_flop QN ) ( stray_flop SE ) ( edge_flop SI ) + USE SIGNAL ;
    - desc_valid ( PIN desc_valid ) ( edge_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
