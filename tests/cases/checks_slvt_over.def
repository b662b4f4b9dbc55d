# SLVT share test input: 8 SLVT cells among 20 logic instances (40%), over the 35% cap
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 22 ;
    - u_logic_0 NAND2xp33_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_logic_1 NAND2xp33_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_logic_2 NAND2xp33_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_logic_3 NAND2xp33_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_logic_4 NAND2xp33_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - u_logic_5 NAND2xp33_ASAP7_75t_L + PLACED ( 6480 1080 ) N ;
    - u_logic_6 NAND2xp33_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u_logic_7 NAND2xp33_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - u_logic_8 NAND2xp33_ASAP7_75t_L + PLACED ( 9720 1080 ) N ;
    - u_logic_9 NAND2xp33_ASAP7_75t_L + PLACED ( 10800 1080 ) N ;
    - u_logic_10 NAND2xp33_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - u_logic_11 NAND2xp33_ASAP7_75t_L + PLACED ( 2160 1350 ) N ;
    - u_fast_0 INVx1_ASAP7_75t_SL + PLACED ( 3240 1350 ) N ;
    - u_fast_1 INVx1_ASAP7_75t_SL + PLACED ( 4320 1350 ) N ;
    - u_fast_2 INVx1_ASAP7_75t_SL + PLACED ( 5400 1350 ) N ;
    - u_fast_3 INVx1_ASAP7_75t_SL + PLACED ( 6480 1350 ) N ;
    - u_fast_4 INVx1_ASAP7_75t_SL + PLACED ( 7560 1350 ) N ;
    - u_fast_5 INVx1_ASAP7_75t_SL + PLACED ( 8640 1350 ) N ;
    - u_fast_6 INVx1_ASAP7_75t_SL + PLACED ( 9720 1350 ) N ;
    - u_fast_7 INVx1_ASAP7_75t_SL + PLACED ( 10800 1350 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - u_tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
END COMPONENTS
END DESIGN
