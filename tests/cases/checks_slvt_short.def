VERSION 5.8 ;
DESIGN slvt_short ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_a NAND2xp33_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
END COMPONENTS
END DESIGN
