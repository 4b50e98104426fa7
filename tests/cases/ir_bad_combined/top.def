VERSION 5.8 ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
COMPONENTS 2 ;
    - g_tile\[0\].u_tile hsr_tile + FIXED ( 0 0 ) N ;
    - u_cell BUFx2_ASAP7_75t_R + PLACED ( 90000 10000 ) N ;
END COMPONENTS
END DESIGN
