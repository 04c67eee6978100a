# written by make_cases.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO ldpc_engine
  CLASS BLOCK ;
  SIZE 102.708 BY 102.870 ;
END ldpc_engine
END LIBRARY
