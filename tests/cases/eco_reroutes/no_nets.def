VERSION 5.8 ;
DESIGN level ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000 1000 ) ;
COMPONENTS 1 ;
- u_cell INVx1_ASAP7_75t_R + PLACED ( 100 100 ) N ;
END COMPONENTS
END DESIGN
