VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN csb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 8802 10530 ) N ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 8964 10530 ) N ;
END COMPONENTS
END DESIGN
