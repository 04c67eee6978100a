VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_component_count ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u2 INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u3 BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
