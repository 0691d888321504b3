VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 FS DO 10 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - a ( PIN a ) ( u_inv A ) ;
    - y ( PIN y ) ( u_inv Y ) ;
END NETS
END DESIGN
