# ==============================================================================
# bad_vt_share.def - placement with too many SLVT cells for the Vt check
# ==============================================================================
VERSION 5.8 ;
DESIGN hornpipe_mus ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c NAND2xp5_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - u_d BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_e TAPCELL_ASAP7_75t_R + FIXED ( 5000 1080 ) N ;
    - u_f fakeram7_128x64 + FIXED ( 6000 1080 ) N ;
END COMPONENTS
END DESIGN
