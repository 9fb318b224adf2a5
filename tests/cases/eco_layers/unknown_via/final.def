# Final layout of case unknown_via
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN layers_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5400 ) ;
VIAS 1 ;
    - via1_2_90_18 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 3  ;
END VIAS
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -100 ) ( 12 100 )
        + FIXED ( 0 2000 ) E ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 10000 540 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 10000 270 )
      NEW M2 0 + SHAPE STRIPE ( 2000 270 ) via1_2_90_18 ;
END SPECIALNETS
NETS 3 ;
    - data_in ( PIN data_in ) ( u_a A ) + USE SIGNAL
      + ROUTED M4 ( 0 2000 ) ( 1224 * )
      NEW M3 ( 1224 2000 ) ( * 1188 )
      NEW M3 ( 1224 2000 ) VIA34
      NEW M2 ( 1224 1188 ) VIA23
      NEW M1 ( 1224 1188 ) VIA12 ;
    - data_mid ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1296 1188 ) ( 5544 * )
      NEW M2 ( 1296 1188 ) RECT ( -9 -9 9 9 )
      NEW M1 ( 1296 1188 ) VIA12
      NEW M1 ( 5544 1188 ) VIA12 ;
    - data_out ( u_b Y ) + USE SIGNAL
      + ROUTED M3 ( 5616 1188 ) ( * 3000 )
      NEW M2 ( 5616 1188 ) VIA99
      NEW M1 ( 5616 1188 ) VIA12 ;
END NETS
END DESIGN
