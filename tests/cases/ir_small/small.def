VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
REGIONS 1 ;
- PIPE_B ( 2000 2000 ) ( 18000 28000 ) ;
END REGIONS
END DESIGN
