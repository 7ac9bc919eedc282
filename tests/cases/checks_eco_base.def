VERSION 5.8 ;
DESIGN eco_base ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 12 ;
    - u_a NAND2xp33_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - u_c BUFx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_d NAND2xp33_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - u_e INVx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - u_f BUFx2_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
    - u_g SDFHx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - u_h DFFHQNx1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - u_i XOR2xp5_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - u_ram fakeram_256x128 + FIXED ( 20000 0 ) N ;
END COMPONENTS
END DESIGN
