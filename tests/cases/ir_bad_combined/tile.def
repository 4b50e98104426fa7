VERSION 5.8 ;
DESIGN hsr_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
END DESIGN
