VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN buckram_dix ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - clk_buffer BUFx2_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 7000 5000 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 9000 5000 ) N ;
    - chain0_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 11000 5000 ) N ;
    - chain0_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 13000 5000 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 15000 5000 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 17000 5000 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 19000 5000 ) N ;
    - chain2_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 5000 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 23000 5000 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 25000 5000 ) N ;
    - chain4_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 27000 5000 ) N ;
    - chain4_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 29000 5000 ) N ;
    - chain5_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 31000 5000 ) N ;
    - chain5_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 33000 5000 ) N ;
    - chain6_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 35000 5000 ) N ;
    - chain6_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 37000 5000 ) N ;
    - chain7_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 39000 5000 ) N ;
    - chain7_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 41000 5000 ) N ;
    - chain8_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 43000 5000 ) N ;
    - chain8_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 6080 ) N ;
    - chain9_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 7000 6080 ) N ;
    - chain9_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 9000 6080 ) N ;
    - chain10_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 11000 6080 ) N ;
    - chain10_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 13000 6080 ) N ;
    - chain11_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 15000 6080 ) N ;
    - chain11_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 17000 6080 ) N ;
    - chain12_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 19000 6080 ) N ;
    - chain12_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 21000 6080 ) N ;
    - chain13_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 23000 6080 ) N ;
    - u_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 25000 6080 ) N ;
    - stray_flop SDFHx1_ASAP7_75t_R + PLACED ( 27000 6080 ) N ;
    - chain15_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 29000 6080 ) N ;
    - ring_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 31000 6080 ) N ;
    - idle_latch DLLx1_ASAP7_75t_R + PLACED ( 33000 6080 ) N ;
END COMPONENTS
PINS 35 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 40000 ) S ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 11000 40000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12000 40000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 13000 40000 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 14000 40000 ) S ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 15000 40000 ) S ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 16000 40000 ) S ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 17000 40000 ) S ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 18000 40000 ) S ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 19000 40000 ) S ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 40000 ) S ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21000 40000 ) S ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 22000 40000 ) S ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 23000 40000 ) S ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 24000 40000 ) S ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 25000 40000 ) S ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 26000 40000 ) S ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 27000 40000 ) S ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 28000 40000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 29000 40000 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 30000 40000 ) S ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 31000 40000 ) S ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 32000 40000 ) S ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 33000 40000 ) S ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 34000 40000 ) S ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 35000 40000 ) S ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 36000 40000 ) S ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 37000 40000 ) S ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 38000 40000 ) S ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 39000 40000 ) S ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 40000 40000 ) S ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 41000 40000 ) S ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 42000 40000 ) S ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 43000 40000 ) S ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 44000 40000 ) S ;
END PINS
NETS 55 ;
    - clk ( PIN clk ) ( clk_buffer A ) + USE SIGNAL ;
    - clk_leaf ( clk_buffer Y ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain0_flop2 CLK ) ( chain0_flop3 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain2_flop0 CLK ) ( chain2_flop1 CLK ) ( chain3_flop0 CLK ) ( chain3_flop1 CLK ) ( chain4_flop0 CLK ) ( chain4_flop1 CLK ) ( chain5_flop0 CLK ) ( chain5_flop1 CLK ) ( chain6_flop0 CLK ) ( chain6_flop1 CLK ) ( chain7_flop0 CLK ) ( chain7_flop1 CLK ) ( chain8_flop0 CLK ) ( chain8_flop1 CLK ) ( chain9_flop0 CLK ) ( chain9_flop1 CLK ) ( chain10_flop0 CLK ) ( chain10_flop1 CLK ) ( chain11_flop0 CLK ) ( chain11_flop1 CLK ) ( chain12_flop0 CLK ) ( chain12_flop1 CLK ) ( chain13_flop0 CLK ) ( u_sync.stage1$_DFF_P_ CLK ) ( stray_flop CLK ) ( chain15_flop0 CLK ) ( idle_latch CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_flop0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain0_flop3 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ( chain2_flop0 SE ) ( chain2_flop1 SE ) ( chain3_flop0 SE ) ( chain3_flop1 SE ) ( chain4_flop0 SE ) ( chain4_flop1 SE ) ( chain5_flop0 SE ) ( chain5_flop1 SE ) ( chain6_flop0 SE ) ( chain6_flop1 SE ) ( chain7_flop0 SE ) ( chain7_flop1 SE ) ( chain8_flop0 SE ) ( chain8_flop1 SE ) ( chain9_flop0 SE ) ( chain9_flop1 SE ) ( chain10_flop0 SE ) ( chain10_flop1 SE ) ( chain11_flop0 SE ) ( chain11_flop1 SE ) ( chain12_flop0 SE ) ( chain12_flop1 SE ) ( chain13_flop0 SE ) ( u_sync.stage1$_DFF_P_ SE ) ( stray_flop SE ) ( chain15_flop0 SE ) ( ring_flop0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - chain0_flop0_qn ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain0_flop1_qn ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - chain0_flop2_qn ( chain0_flop2 QN ) ( chain0_flop3 SI ) + USE SIGNAL ;
    - chain0_flop3_qn ( chain0_flop3 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - chain1_flop0_qn ( chain1_flop0 QN ) ( chain1_flop1 SI ) ( idle_latch D ) + USE SIGNAL ;
    - chain1_flop1_qn ( chain1_flop1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - chain2_flop0_qn ( chain2_flop0 QN ) ( chain2_flop1 SI ) + USE SIGNAL ;
    - chain2_flop1_qn ( chain2_flop1 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - chain3_flop0_qn ( chain3_flop0 QN ) ( chain3_flop1 SI ) + USE SIGNAL ;
    - chain3_flop1_qn ( chain3_flop1 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop0 SI ) + USE SIGNAL ;
    - chain4_flop0_qn ( chain4_flop0 QN ) ( chain4_flop1 SI ) + USE SIGNAL ;
    - chain4_flop1_qn ( chain4_flop1 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop0 SI ) + USE SIGNAL ;
    - chain5_flop0_qn ( chain5_flop0 QN ) ( chain5_flop1 SI ) + USE SIGNAL ;
    - chain5_flop1_qn ( chain5_flop1 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop0 SI ) + USE SIGNAL ;
    - chain6_flop0_qn ( chain6_flop0 QN ) ( chain6_flop1 SI ) + USE SIGNAL ;
    - chain6_flop1_qn ( chain6_flop1 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop0 SI ) + USE SIGNAL ;
    - chain7_flop0_qn ( chain7_flop0 QN ) ( chain7_flop1 SI ) + USE SIGNAL ;
    - chain7_flop1_qn ( chain7_flop1 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_flop0 SI ) + USE SIGNAL ;
    - chain8_flop0_qn ( chain8_flop0 QN ) ( chain8_flop1 SI ) + USE SIGNAL ;
    - chain8_flop1_qn ( chain8_flop1 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_flop0 SI ) + USE SIGNAL ;
    - chain9_flop0_qn ( chain9_flop0 QN ) ( chain9_flop1 SI ) + USE SIGNAL ;
    - chain9_flop1_qn ( chain9_flop1 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_flop0 SI ) + USE SIGNAL ;
    - chain10_flop0_qn ( chain10_flop0 QN ) ( chain10_flop1 SI ) + USE SIGNAL ;
    - chain10_flop1_qn ( chain10_flop1 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_flop0 SI ) + USE SIGNAL ;
    - chain11_flop0_qn ( chain11_flop0 QN ) ( chain11_flop1 SI ) + USE SIGNAL ;
    - chain11_flop1_qn ( chain11_flop1 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12_flop0 SI ) + USE SIGNAL ;
    - chain12_flop0_qn ( chain12_flop0 QN ) ( chain12_flop1 SI ) + USE SIGNAL ;
    - chain12_flop1_qn ( chain12_flop1 QN ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13_flop0 SI ) + USE SIGNAL ;
    - chain13_flop0_qn ( chain13_flop0 QN ) ( u_sync.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - u_sync.stage1$_DFF_P__qn ( u_sync.stage1$_DFF_P_ QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) + USE SIGNAL ;
    - stray_flop_qn ( stray_flop QN ) ( stray_flop SI ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15_flop0 SI ) + USE SIGNAL ;
    - chain15_flop0_qn ( chain15_flop0 QN ) ( ring_flop0 SI ) + USE SIGNAL ;
    - ring_flop0_qn ( ring_flop0 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
