VERSION 5.8 ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 20000 ) ;
COMPONENTS 2 ;
    - u_logic BUFx2_ASAP7_75t_R + PLACED ( 50000 5000 ) N ;
    - u_port_e xp_port + FIXED ( 100000 0 ) FN ;
END COMPONENTS
END DESIGN
