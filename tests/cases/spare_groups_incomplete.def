VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - spare_ao_00_tie TIELOx1_ASAP7_75t_R + PLACED ( 1000 2000 ) N ;
    - spare_ao_00_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 1500 2000 ) N ;
    - spare_ao_00_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_net ( spare_ao_00_nand2 Y ) ;
END NETS
END DESIGN
