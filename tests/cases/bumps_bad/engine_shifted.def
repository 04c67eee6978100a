# written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outrigger ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190000 480000 ) ;
COMPONENTS 4 ;
    - u_engine0 ldpc_engine + FIXED ( 43632 6480 ) N ;
    - u_engine1 ldpc_engine + FIXED ( 43632 119340 ) N ;
    - u_engine2 ldpc_engine + FIXED ( 43632 232200 ) N ;
    - u_engine3 ldpc_engine + FIXED ( 43632 370060 ) N ;
END COMPONENTS
END DESIGN
