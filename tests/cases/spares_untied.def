# Spare report test input: one group in the source strip whose spare_nor2_0 has input B open
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_untied ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 210060 0 ) ( 210060 105030 ) ( 105030 105030 ) ( 105030 210060 ) ( 0 210060 ) ;

COMPONENTS 5 ;
    - spare_tie_low_0 TIELOx1_ASAP7_75t_L + PLACED ( 10044 10260 ) N ;
    - spare_tie_high_0 TIEHIx1_ASAP7_75t_L + PLACED ( 10206 10260 ) N ;
    - spare_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 10368 10260 ) N ;
    - spare_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 10692 10260 ) N ;
    - spare_dffhqn_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 10044 10530 ) FS ;
END COMPONENTS

PINS 1 ;
    - gclk + NET gclk + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 3 ;
    - gclk ( PIN gclk ) ( spare_dffhqn_0 CLK ) + USE CLOCK ;
    - spare_low_0 ( spare_tie_low_0 L ) ( spare_nor2_0 A ) ( spare_dffhqn_0 D ) + USE SIGNAL ;
    - spare_high_0 ( spare_tie_high_0 H ) ( spare_nand2_0 A ) ( spare_nand2_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
