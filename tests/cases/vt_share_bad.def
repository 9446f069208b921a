VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN buckram_dix ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 8 ;
    - u_a INVx2_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - u_c BUFx2_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_d AO21x1_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
    - u_e DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - u_f INVx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 9000 2430 ) FS ;
END COMPONENTS
END DESIGN
