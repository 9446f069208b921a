VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN buckram_dix ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_engine_0.flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_engine_0.flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_engine_0.flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_engine_0.flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_engine_0.flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - u_engine_0.flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - u_engine_1.stray INVx1_ASAP7_75t_R + PLACED ( 8100 2970 ) N ;
    - u_engine_1.lost INVx1_ASAP7_75t_R ;
    - u_engine_1.kept INVx1_ASAP7_75t_R + PLACED ( 4320 2970 ) FS ;
END COMPONENTS
END DESIGN
