# written by make_cases.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
MACRO ldpc_engine
  CLASS BLOCK ;
  SIZE 97.200 BY 97.200 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
  END scan_out[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
  END scan_in[4]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
  END scan_out[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
  END scan_in[5]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
  END scan_out[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
  END scan_in[6]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
  END scan_out[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
  END scan_in[7]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
  END scan_out[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
  END scan_in[8]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
  END scan_out[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
  END scan_in[9]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
  END scan_out[9]
  PIN scan_in[10]
    DIRECTION INPUT ;
  END scan_in[10]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
  END scan_out[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
  END scan_in[11]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
  END scan_out[11]
END ldpc_engine
END LIBRARY
