VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lto ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_a.q\[0\]_reg SDFHx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - place1 BUFx2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 5000 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 1200 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_a.q\[0\]_reg SI ) + USE SIGNAL
      + ROUTED M2 ( 0 1200 ) ( 1100 * ) VIA12 ;
    - n1 ( u_a.q\[0\]_reg QN ) ( place1 A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 3000 * ) VIA12
      NEW M1 ( 3000 1200 ) VIA12 ;
END NETS
END DESIGN
