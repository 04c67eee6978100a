# written by make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN outrigger ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190000 480000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3479 BY 1770 STEP 54 270 ;
COMPONENTS 122 ;
    - u_engine0 ldpc_engine + FIXED ( 46224 11880 ) N ;
    - u_engine1 ldpc_engine + FIXED ( 46224 120960 ) N ;
    - u_engine2 ldpc_engine + FIXED ( 46224 230040 ) N ;
    - u_engine3 ldpc_engine + FIXED ( 46224 339120 ) N ;
    - u_ingress_ram0 fakeram_256x128 + FIXED ( 5616 51840 ) FN ;
    - u_ingress_ram1 fakeram_256x128 + FIXED ( 5616 138000 ) FN ;
    - u_ingress_ram2 fakeram_256x128 + FIXED ( 5616 224160 ) FN ;
    - u_ingress_ram3 fakeram_256x128 + FIXED ( 5616 310320 ) FN ;
    - u_egress_ram0 fakeregfile_128x64 + FIXED ( 165024 190080 ) N ;
    - u_egress_ram1 fakeregfile_128x64 + FIXED ( 165024 223680 ) N ;
    - chain_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 452000 ) N ;
    - chain_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 2430 452000 ) N ;
    - chain_0_2 SDFHx1_ASAP7_75t_R + PLACED ( 3780 452000 ) N ;
    - chain_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 5130 452000 ) N ;
    - chain_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 6480 452000 ) N ;
    - chain_1_2 SDFHx1_ASAP7_75t_R + PLACED ( 7830 452000 ) N ;
    - chain_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 9180 452000 ) N ;
    - chain_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 10530 452000 ) N ;
    - chain_2_2 SDFHx1_ASAP7_75t_R + PLACED ( 11880 452000 ) N ;
    - chain_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 13230 452000 ) N ;
    - chain_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 14580 452000 ) N ;
    - chain_3_2 SDFHx1_ASAP7_75t_R + PLACED ( 15930 452000 ) N ;
    - chain_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 17280 452000 ) N ;
    - chain_4_1 SDFHx1_ASAP7_75t_R + PLACED ( 18630 452000 ) N ;
    - chain_4_2 SDFHx1_ASAP7_75t_R + PLACED ( 19980 452000 ) N ;
    - chain_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 21330 452000 ) N ;
    - chain_5_1 SDFHx1_ASAP7_75t_R + PLACED ( 22680 452000 ) N ;
    - chain_5_2 SDFHx1_ASAP7_75t_R + PLACED ( 24030 452000 ) N ;
    - chain_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 25380 452000 ) N ;
    - chain_6_1 SDFHx1_ASAP7_75t_R + PLACED ( 26730 452000 ) N ;
    - chain_6_2 SDFHx1_ASAP7_75t_R + PLACED ( 28080 452000 ) N ;
    - chain_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 29430 452000 ) N ;
    - chain_7_1 SDFHx1_ASAP7_75t_R + PLACED ( 30780 452000 ) N ;
    - chain_7_2 SDFHx1_ASAP7_75t_R + PLACED ( 32130 452000 ) N ;
    - chain_8_0 SDFHx1_ASAP7_75t_R + PLACED ( 33480 452000 ) N ;
    - chain_8_1 SDFHx1_ASAP7_75t_R + PLACED ( 34830 452000 ) N ;
    - chain_8_2 SDFHx1_ASAP7_75t_R + PLACED ( 36180 452000 ) N ;
    - chain_9_0 SDFHx1_ASAP7_75t_R + PLACED ( 37530 452000 ) N ;
    - chain_9_1 SDFHx1_ASAP7_75t_R + PLACED ( 38880 452000 ) N ;
    - chain_9_2 SDFHx1_ASAP7_75t_R + PLACED ( 40230 452000 ) N ;
    - chain_10_0 SDFHx1_ASAP7_75t_R + PLACED ( 41580 452000 ) N ;
    - chain_10_1 SDFHx1_ASAP7_75t_R + PLACED ( 42930 452000 ) N ;
    - chain_10_2 SDFHx1_ASAP7_75t_R + PLACED ( 44280 452000 ) N ;
    - chain_11_0 SDFHx1_ASAP7_75t_R + PLACED ( 45630 452000 ) N ;
    - chain_11_1 SDFHx1_ASAP7_75t_R + PLACED ( 46980 452000 ) N ;
    - chain_11_2 SDFHx1_ASAP7_75t_R + PLACED ( 48330 452000 ) N ;
    - chain_12_0 SDFHx1_ASAP7_75t_R + PLACED ( 49680 452000 ) N ;
    - chain_12_1 SDFHx1_ASAP7_75t_R + PLACED ( 51030 452000 ) N ;
    - chain_12_2 SDFHx1_ASAP7_75t_R + PLACED ( 52380 452000 ) N ;
    - chain_13_0 SDFHx1_ASAP7_75t_R + PLACED ( 53730 452000 ) N ;
    - chain_13_1 SDFHx1_ASAP7_75t_R + PLACED ( 55080 452000 ) N ;
    - chain_13_2 SDFHx1_ASAP7_75t_R + PLACED ( 56430 452000 ) N ;
    - chain_14_0 SDFHx1_ASAP7_75t_R + PLACED ( 57780 452000 ) N ;
    - chain_14_1 SDFHx1_ASAP7_75t_R + PLACED ( 59130 452000 ) N ;
    - chain_14_2 SDFHx1_ASAP7_75t_R + PLACED ( 60480 452000 ) N ;
    - chain_15_0 SDFHx1_ASAP7_75t_R + PLACED ( 61830 452000 ) N ;
    - chain_15_1 SDFHx1_ASAP7_75t_R + PLACED ( 63180 452000 ) N ;
    - chain_15_2 SDFHx1_ASAP7_75t_R + PLACED ( 64530 452000 ) N ;
    - chain_16_0 SDFHx1_ASAP7_75t_R + PLACED ( 65880 452000 ) N ;
    - chain_16_1 SDFHx1_ASAP7_75t_R + PLACED ( 67230 452000 ) N ;
    - chain_16_2 SDFHx1_ASAP7_75t_R + PLACED ( 68580 452000 ) N ;
    - chain_17_0 SDFHx1_ASAP7_75t_R + PLACED ( 69930 452000 ) N ;
    - chain_17_1 SDFHx1_ASAP7_75t_R + PLACED ( 71280 452000 ) N ;
    - chain_17_2 SDFHx1_ASAP7_75t_R + PLACED ( 72630 452000 ) N ;
    - chain_18_0 SDFHx1_ASAP7_75t_R + PLACED ( 73980 452000 ) N ;
    - chain_18_1 SDFHx1_ASAP7_75t_R + PLACED ( 75330 452000 ) N ;
    - chain_18_2 SDFHx1_ASAP7_75t_R + PLACED ( 76680 452000 ) N ;
    - chain_19_0 SDFHx1_ASAP7_75t_R + PLACED ( 78030 452000 ) N ;
    - chain_19_1 SDFHx1_ASAP7_75t_R + PLACED ( 79380 452000 ) N ;
    - chain_19_2 SDFHx1_ASAP7_75t_R + PLACED ( 80730 452000 ) N ;
    - chain_20_0 SDFHx1_ASAP7_75t_R + PLACED ( 82080 452000 ) N ;
    - chain_20_1 SDFHx1_ASAP7_75t_R + PLACED ( 83430 452000 ) N ;
    - chain_20_2 SDFHx1_ASAP7_75t_R + PLACED ( 84780 452000 ) N ;
    - u_clamp_21 AND2x2_ASAP7_75t_R + PLACED ( 86130 452000 ) N ;
    - u_clamp_22 AND2x2_ASAP7_75t_R + PLACED ( 87480 452000 ) N ;
    - u_clamp_23 AND2x2_ASAP7_75t_R + PLACED ( 88830 452000 ) N ;
    - u_clamp_24 AND2x2_ASAP7_75t_R + PLACED ( 90180 452000 ) N ;
    - u_clamp_25 AND2x2_ASAP7_75t_R + PLACED ( 91530 452000 ) N ;
    - u_clamp_26 AND2x2_ASAP7_75t_R + PLACED ( 92880 452000 ) N ;
    - u_clamp_27 AND2x2_ASAP7_75t_R + PLACED ( 94230 452000 ) N ;
    - u_clamp_28 AND2x2_ASAP7_75t_R + PLACED ( 95580 452000 ) N ;
    - u_clamp_29 AND2x2_ASAP7_75t_R + PLACED ( 96930 452000 ) N ;
    - u_clamp_30 AND2x2_ASAP7_75t_R + PLACED ( 98280 452000 ) N ;
    - u_clamp_31 AND2x2_ASAP7_75t_R + PLACED ( 99630 452000 ) N ;
    - u_clamp_32 AND2x2_ASAP7_75t_R + PLACED ( 100980 452000 ) N ;
    - u_clamp_33 AND2x2_ASAP7_75t_R + PLACED ( 102330 452000 ) N ;
    - u_clamp_34 AND2x2_ASAP7_75t_R + PLACED ( 103680 452000 ) N ;
    - u_clamp_35 AND2x2_ASAP7_75t_R + PLACED ( 105030 452000 ) N ;
    - u_clamp_36 AND2x2_ASAP7_75t_R + PLACED ( 106380 452000 ) N ;
    - u_clamp_37 AND2x2_ASAP7_75t_R + PLACED ( 107730 452000 ) N ;
    - u_clamp_38 AND2x2_ASAP7_75t_R + PLACED ( 109080 452000 ) N ;
    - u_clamp_39 AND2x2_ASAP7_75t_R + PLACED ( 110430 452000 ) N ;
    - u_clamp_40 AND2x2_ASAP7_75t_R + PLACED ( 111780 452000 ) N ;
    - u_clamp_41 AND2x2_ASAP7_75t_R + PLACED ( 113130 452000 ) N ;
    - u_clamp_42 AND2x2_ASAP7_75t_R + PLACED ( 114480 452000 ) N ;
    - u_clamp_43 AND2x2_ASAP7_75t_R + PLACED ( 115830 452000 ) N ;
    - u_clamp_44 AND2x2_ASAP7_75t_R + PLACED ( 117180 452000 ) N ;
    - u_clamp_45 AND2x2_ASAP7_75t_R + PLACED ( 118530 452000 ) N ;
    - u_clamp_46 AND2x2_ASAP7_75t_R + PLACED ( 119880 452000 ) N ;
    - u_clamp_47 AND2x2_ASAP7_75t_R + PLACED ( 121230 452000 ) N ;
    - u_clamp_48 AND2x2_ASAP7_75t_R + PLACED ( 122580 452000 ) N ;
    - u_clamp_49 AND2x2_ASAP7_75t_R + PLACED ( 123930 452000 ) N ;
    - u_clamp_50 AND2x2_ASAP7_75t_R + PLACED ( 125280 452000 ) N ;
    - u_clamp_51 AND2x2_ASAP7_75t_R + PLACED ( 126630 452000 ) N ;
    - u_clamp_52 AND2x2_ASAP7_75t_R + PLACED ( 127980 452000 ) N ;
    - u_clamp_53 AND2x2_ASAP7_75t_R + PLACED ( 129330 452000 ) N ;
    - u_clamp_54 AND2x2_ASAP7_75t_R + PLACED ( 130680 452000 ) N ;
    - u_clamp_55 AND2x2_ASAP7_75t_R + PLACED ( 132030 452000 ) N ;
    - u_clamp_56 AND2x2_ASAP7_75t_R + PLACED ( 133380 452000 ) N ;
    - u_clamp_57 AND2x2_ASAP7_75t_R + PLACED ( 134730 452000 ) N ;
    - u_clamp_58 AND2x2_ASAP7_75t_R + PLACED ( 136080 452000 ) N ;
    - u_clamp_59 AND2x2_ASAP7_75t_R + PLACED ( 137430 452000 ) N ;
    - u_clamp_60 AND2x2_ASAP7_75t_R + PLACED ( 138780 452000 ) N ;
    - u_clamp_61 AND2x2_ASAP7_75t_R + PLACED ( 140130 452000 ) N ;
    - u_clamp_62 AND2x2_ASAP7_75t_R + PLACED ( 141480 452000 ) N ;
    - u_clamp_63 AND2x2_ASAP7_75t_R + PLACED ( 142830 452000 ) N ;
    - u_clamp_64 AND2x2_ASAP7_75t_R + PLACED ( 144180 452000 ) N ;
    - u_clamp_65 AND2x2_ASAP7_75t_R + PLACED ( 145530 452000 ) N ;
    - u_clamp_66 AND2x2_ASAP7_75t_R + PLACED ( 146880 452000 ) N ;
    - u_clamp_67 AND2x2_ASAP7_75t_R + PLACED ( 148230 452000 ) N ;
    - u_clamp_68 AND2x2_ASAP7_75t_R + PLACED ( 149580 452000 ) N ;
    - stray_flop SDFHx1_ASAP7_75t_R + PLACED ( 143900 50000 ) N ;
END COMPONENTS
PINS 145 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 480000 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 480000 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 100000 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 101000 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 190000 220000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 0 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 3000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 4000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 4000 480000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 6000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 6000 480000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 8000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 8000 480000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 10000 480000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 12000 480000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 14000 480000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 16000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 16000 480000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 18000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 18000 480000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 480000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 22000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 22000 480000 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 24000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 24000 480000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 26000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 26000 480000 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 28000 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 28000 480000 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 480000 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 480000 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 34000 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 34000 480000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 36000 0 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 36000 480000 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38000 0 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38000 480000 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 0 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 480000 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 42000 0 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 42000 480000 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 44000 0 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 44000 480000 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 46000 0 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 46000 480000 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 48000 0 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 48000 480000 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 0 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 480000 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 52000 0 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 52000 480000 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 54000 0 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 54000 480000 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 56000 0 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 56000 480000 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 58000 0 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 58000 480000 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 0 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 480000 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 62000 0 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 62000 480000 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 64000 0 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 64000 480000 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 66000 0 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 66000 480000 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 68000 0 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 68000 480000 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 70000 0 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 70000 480000 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 72000 0 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 72000 480000 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 74000 0 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 74000 480000 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 76000 0 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 76000 480000 ) N ;
    - scan_in[37] + NET scan_in[37] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 78000 0 ) N ;
    - scan_out[37] + NET scan_out[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 78000 480000 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 80000 0 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 80000 480000 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 82000 0 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 82000 480000 ) N ;
    - scan_in[40] + NET scan_in[40] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 84000 0 ) N ;
    - scan_out[40] + NET scan_out[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 84000 480000 ) N ;
    - scan_in[41] + NET scan_in[41] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 86000 0 ) N ;
    - scan_out[41] + NET scan_out[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 86000 480000 ) N ;
    - scan_in[42] + NET scan_in[42] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 88000 0 ) N ;
    - scan_out[42] + NET scan_out[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 88000 480000 ) N ;
    - scan_in[43] + NET scan_in[43] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 0 ) N ;
    - scan_out[43] + NET scan_out[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 90000 480000 ) N ;
    - scan_in[44] + NET scan_in[44] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 92000 0 ) N ;
    - scan_out[44] + NET scan_out[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 92000 480000 ) N ;
    - scan_in[45] + NET scan_in[45] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 94000 0 ) N ;
    - scan_out[45] + NET scan_out[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 94000 480000 ) N ;
    - scan_in[46] + NET scan_in[46] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 96000 0 ) N ;
    - scan_out[46] + NET scan_out[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 96000 480000 ) N ;
    - scan_in[47] + NET scan_in[47] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 98000 0 ) N ;
    - scan_out[47] + NET scan_out[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 98000 480000 ) N ;
    - scan_in[48] + NET scan_in[48] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 0 ) N ;
    - scan_out[48] + NET scan_out[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 480000 ) N ;
    - scan_in[49] + NET scan_in[49] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 102000 0 ) N ;
    - scan_out[49] + NET scan_out[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 102000 480000 ) N ;
    - scan_in[50] + NET scan_in[50] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 104000 0 ) N ;
    - scan_out[50] + NET scan_out[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 104000 480000 ) N ;
    - scan_in[51] + NET scan_in[51] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 106000 0 ) N ;
    - scan_out[51] + NET scan_out[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 106000 480000 ) N ;
    - scan_in[52] + NET scan_in[52] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 108000 0 ) N ;
    - scan_out[52] + NET scan_out[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 108000 480000 ) N ;
    - scan_in[53] + NET scan_in[53] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 110000 0 ) N ;
    - scan_out[53] + NET scan_out[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 110000 480000 ) N ;
    - scan_in[54] + NET scan_in[54] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 112000 0 ) N ;
    - scan_out[54] + NET scan_out[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 112000 480000 ) N ;
    - scan_in[55] + NET scan_in[55] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 114000 0 ) N ;
    - scan_out[55] + NET scan_out[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 114000 480000 ) N ;
    - scan_in[56] + NET scan_in[56] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 116000 0 ) N ;
    - scan_out[56] + NET scan_out[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 116000 480000 ) N ;
    - scan_in[57] + NET scan_in[57] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 118000 0 ) N ;
    - scan_out[57] + NET scan_out[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 118000 480000 ) N ;
    - scan_in[58] + NET scan_in[58] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 0 ) N ;
    - scan_out[58] + NET scan_out[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 480000 ) N ;
    - scan_in[59] + NET scan_in[59] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 122000 0 ) N ;
    - scan_out[59] + NET scan_out[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 122000 480000 ) N ;
    - scan_in[60] + NET scan_in[60] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 124000 0 ) N ;
    - scan_out[60] + NET scan_out[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 124000 480000 ) N ;
    - scan_in[61] + NET scan_in[61] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 126000 0 ) N ;
    - scan_out[61] + NET scan_out[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 126000 480000 ) N ;
    - scan_in[62] + NET scan_in[62] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 128000 0 ) N ;
    - scan_out[62] + NET scan_out[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 128000 480000 ) N ;
    - scan_in[63] + NET scan_in[63] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 0 ) N ;
    - scan_out[63] + NET scan_out[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 480000 ) N ;
    - scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 132000 0 ) N ;
    - scan_out[64] + NET scan_out[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 132000 480000 ) N ;
    - scan_in[65] + NET scan_in[65] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 134000 0 ) N ;
    - scan_out[65] + NET scan_out[65] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 134000 480000 ) N ;
    - scan_in[66] + NET scan_in[66] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 136000 0 ) N ;
    - scan_out[66] + NET scan_out[66] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 136000 480000 ) N ;
    - scan_in[67] + NET scan_in[67] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 138000 0 ) N ;
    - scan_out[67] + NET scan_out[67] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 138000 480000 ) N ;
    - scan_in[68] + NET scan_in[68] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 140000 0 ) N ;
    - scan_out[68] + NET scan_out[68] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 140000 480000 ) N ;
END PINS
NETS 230 ;
    - n_chain_0_0 ( PIN scan_in[0] ) ( chain_0_0 SI ) + USE SIGNAL ;
    - n_chain_0_1 ( chain_0_0 QN ) ( chain_0_1 SI ) + USE SIGNAL ;
    - n_chain_0_2 ( chain_0_1 QN ) ( chain_0_2 SI ) + USE SIGNAL ;
    - n_scan_out[0] ( chain_0_2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - n_chain_1_0 ( PIN scan_in[1] ) ( chain_1_0 SI ) + USE SIGNAL ;
    - n_chain_1_1 ( chain_1_0 QN ) ( chain_1_1 SI ) + USE SIGNAL ;
    - n_chain_1_2 ( chain_1_1 QN ) ( chain_1_2 SI ) + USE SIGNAL ;
    - n_scan_out[1] ( chain_1_2 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - n_chain_2_0 ( PIN scan_in[2] ) ( chain_2_0 SI ) + USE SIGNAL ;
    - n_chain_2_1 ( chain_2_0 QN ) ( chain_2_1 SI ) + USE SIGNAL ;
    - n_chain_2_2 ( chain_2_1 QN ) ( chain_2_2 SI ) + USE SIGNAL ;
    - n_scan_out[2] ( chain_2_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - n_chain_3_0 ( PIN scan_in[3] ) ( chain_3_0 SI ) + USE SIGNAL ;
    - n_chain_3_1 ( chain_3_0 QN ) ( chain_3_1 SI ) + USE SIGNAL ;
    - n_chain_3_2 ( chain_3_1 QN ) ( chain_3_2 SI ) + USE SIGNAL ;
    - n_scan_out[3] ( chain_3_2 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - n_chain_4_0 ( PIN scan_in[4] ) ( chain_4_0 SI ) + USE SIGNAL ;
    - n_chain_4_1 ( chain_4_0 QN ) ( chain_4_1 SI ) + USE SIGNAL ;
    - n_chain_4_2 ( chain_4_1 QN ) ( chain_4_2 SI ) + USE SIGNAL ;
    - n_scan_out[4] ( chain_4_2 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - n_chain_5_0 ( PIN scan_in[5] ) ( chain_5_0 SI ) + USE SIGNAL ;
    - n_chain_5_1 ( chain_5_0 QN ) ( chain_5_1 SI ) + USE SIGNAL ;
    - n_chain_5_2 ( chain_5_1 QN ) ( chain_5_2 SI ) + USE SIGNAL ;
    - n_scan_out[5] ( chain_5_2 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - n_chain_6_0 ( PIN scan_in[6] ) ( chain_6_0 SI ) + USE SIGNAL ;
    - n_chain_6_1 ( chain_6_0 QN ) ( chain_6_1 SI ) + USE SIGNAL ;
    - n_chain_6_2 ( chain_6_1 QN ) ( chain_6_2 SI ) + USE SIGNAL ;
    - n_scan_out[6] ( chain_6_2 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - n_chain_7_0 ( PIN scan_in[7] ) ( chain_7_0 SI ) + USE SIGNAL ;
    - n_chain_7_1 ( chain_7_0 QN ) ( chain_7_1 SI ) + USE SIGNAL ;
    - n_chain_7_2 ( chain_7_1 QN ) ( chain_7_2 SI ) + USE SIGNAL ;
    - n_scan_out[7] ( chain_7_2 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - n_chain_8_0 ( PIN scan_in[8] ) ( chain_8_0 SI ) + USE SIGNAL ;
    - n_chain_8_1 ( chain_8_0 QN ) ( chain_8_1 SI ) + USE SIGNAL ;
    - n_chain_8_2 ( chain_8_1 QN ) ( chain_8_2 SI ) + USE SIGNAL ;
    - n_scan_out[8] ( chain_8_2 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - n_chain_9_0 ( PIN scan_in[9] ) ( chain_9_0 SI ) + USE SIGNAL ;
    - n_chain_9_1 ( chain_9_0 QN ) ( chain_9_1 SI ) + USE SIGNAL ;
    - n_chain_9_2 ( chain_9_1 QN ) ( chain_9_2 SI ) + USE SIGNAL ;
    - n_scan_out[9] ( chain_9_2 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - n_chain_10_0 ( PIN scan_in[10] ) ( chain_10_0 SI ) + USE SIGNAL ;
    - n_chain_10_1 ( chain_10_0 QN ) ( chain_10_1 SI ) + USE SIGNAL ;
    - n_chain_10_2 ( chain_10_1 QN ) ( chain_10_2 SI ) + USE SIGNAL ;
    - n_scan_out[10] ( chain_10_2 QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - n_chain_11_0 ( PIN scan_in[11] ) ( chain_11_0 SI ) + USE SIGNAL ;
    - n_chain_11_1 ( chain_11_0 QN ) ( chain_11_1 SI ) + USE SIGNAL ;
    - n_chain_11_2 ( chain_11_1 QN ) ( chain_11_2 SI ) + USE SIGNAL ;
    - n_scan_out[11] ( chain_11_2 QN ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - n_chain_12_0 ( PIN scan_in[12] ) ( chain_12_0 SI ) + USE SIGNAL ;
    - n_chain_12_1 ( chain_12_0 QN ) ( chain_12_1 SI ) + USE SIGNAL ;
    - n_chain_12_2 ( chain_12_1 QN ) ( chain_12_2 SI ) + USE SIGNAL ;
    - n_scan_out[12] ( chain_12_2 QN ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - n_chain_13_0 ( PIN scan_in[13] ) ( chain_13_0 SI ) + USE SIGNAL ;
    - n_chain_13_1 ( chain_13_0 QN ) ( chain_13_1 SI ) + USE SIGNAL ;
    - n_chain_13_2 ( chain_13_1 QN ) ( chain_13_2 SI ) + USE SIGNAL ;
    - n_scan_out[13] ( chain_13_2 QN ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - n_chain_14_0 ( PIN scan_in[14] ) ( chain_14_0 SI ) + USE SIGNAL ;
    - n_chain_14_1 ( chain_14_0 QN ) ( chain_14_1 SI ) + USE SIGNAL ;
    - n_chain_14_2 ( chain_14_1 QN ) ( chain_14_2 SI ) + USE SIGNAL ;
    - n_scan_out[14] ( chain_14_2 QN ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - n_chain_15_0 ( PIN scan_in[15] ) ( chain_15_0 SI ) + USE SIGNAL ;
    - n_chain_15_1 ( chain_15_0 QN ) ( chain_15_1 SI ) + USE SIGNAL ;
    - n_chain_15_2 ( chain_15_1 QN ) ( chain_15_2 SI ) + USE SIGNAL ;
    - n_scan_out[15] ( chain_15_2 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - n_chain_16_0 ( PIN scan_in[16] ) ( chain_16_0 SI ) + USE SIGNAL ;
    - n_chain_16_1 ( chain_16_0 QN ) ( chain_16_1 SI ) + USE SIGNAL ;
    - n_chain_16_2 ( chain_16_1 QN ) ( chain_16_2 SI ) + USE SIGNAL ;
    - n_scan_out[16] ( chain_16_2 QN ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - n_chain_17_0 ( PIN scan_in[17] ) ( chain_17_0 SI ) + USE SIGNAL ;
    - n_chain_17_1 ( chain_17_0 QN ) ( chain_17_1 SI ) + USE SIGNAL ;
    - n_chain_17_2 ( chain_17_1 QN ) ( chain_17_2 SI ) + USE SIGNAL ;
    - n_scan_out[17] ( chain_17_2 QN ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - n_chain_18_0 ( PIN scan_in[18] ) ( chain_18_0 SI ) + USE SIGNAL ;
    - n_chain_18_1 ( chain_18_0 QN ) ( chain_18_1 SI ) + USE SIGNAL ;
    - n_chain_18_2 ( chain_18_1 QN ) ( chain_18_2 SI ) + USE SIGNAL ;
    - n_scan_out[18] ( chain_18_2 QN ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - n_chain_19_0 ( PIN scan_in[19] ) ( chain_19_0 SI ) + USE SIGNAL ;
    - n_chain_19_1 ( chain_19_0 QN ) ( chain_19_1 SI ) + USE SIGNAL ;
    - n_chain_19_2 ( chain_19_1 QN ) ( chain_19_2 SI ) + USE SIGNAL ;
    - n_scan_out[19] ( chain_19_2 QN ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - n_chain_20_0 ( PIN scan_in[20] ) ( chain_20_0 SI ) + USE SIGNAL ;
    - n_chain_20_1 ( chain_20_0 QN ) ( chain_20_1 SI ) + USE SIGNAL ;
    - n_chain_20_2 ( chain_20_1 QN ) ( chain_20_2 SI ) + USE SIGNAL ;
    - n_scan_out[20] ( chain_20_2 QN ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - n_si_21 ( PIN scan_in[21] ) ( u_engine0 scan_in[0] ) + USE SIGNAL ;
    - n_so_21 ( u_engine0 scan_out[0] ) ( u_clamp_21 A ) + USE SIGNAL ;
    - n_out_21 ( u_clamp_21 Y ) ( PIN scan_out[21] ) + USE SIGNAL ;
    - n_si_22 ( PIN scan_in[22] ) ( u_engine0 scan_in[1] ) + USE SIGNAL ;
    - n_so_22 ( u_engine0 scan_out[1] ) ( u_clamp_22 A ) + USE SIGNAL ;
    - n_out_22 ( u_clamp_22 Y ) ( PIN scan_out[22] ) + USE SIGNAL ;
    - n_si_23 ( PIN scan_in[23] ) ( u_engine0 scan_in[2] ) + USE SIGNAL ;
    - n_so_23 ( u_engine0 scan_out[2] ) ( u_clamp_23 A ) + USE SIGNAL ;
    - n_out_23 ( u_clamp_23 Y ) ( PIN scan_out[23] ) + USE SIGNAL ;
    - n_si_24 ( PIN scan_in[24] ) ( u_engine0 scan_in[3] ) + USE SIGNAL ;
    - n_so_24 ( u_engine0 scan_out[3] ) ( u_clamp_24 A ) + USE SIGNAL ;
    - n_out_24 ( u_clamp_24 Y ) ( PIN scan_out[24] ) + USE SIGNAL ;
    - n_si_25 ( PIN scan_in[25] ) ( u_engine0 scan_in[4] ) + USE SIGNAL ;
    - n_so_25 ( u_engine0 scan_out[4] ) ( u_clamp_25 A ) + USE SIGNAL ;
    - n_out_25 ( u_clamp_25 Y ) ( PIN scan_out[25] ) + USE SIGNAL ;
    - n_si_26 ( PIN scan_in[26] ) ( u_engine0 scan_in[5] ) + USE SIGNAL ;
    - n_so_26 ( u_engine0 scan_out[5] ) ( u_clamp_26 A ) + USE SIGNAL ;
    - n_out_26 ( u_clamp_26 Y ) ( PIN scan_out[26] ) + USE SIGNAL ;
    - n_si_27 ( PIN scan_in[27] ) ( u_engine0 scan_in[6] ) + USE SIGNAL ;
    - n_so_27 ( u_engine0 scan_out[6] ) ( u_clamp_27 A ) + USE SIGNAL ;
    - n_out_27 ( u_clamp_27 Y ) ( PIN scan_out[27] ) + USE SIGNAL ;
    - n_si_28 ( PIN scan_in[28] ) ( u_engine0 scan_in[7] ) + USE SIGNAL ;
    - n_so_28 ( u_engine0 scan_out[7] ) ( u_clamp_28 A ) + USE SIGNAL ;
    - n_out_28 ( u_clamp_28 Y ) ( PIN scan_out[28] ) + USE SIGNAL ;
    - n_si_29 ( PIN scan_in[29] ) ( u_engine0 scan_in[8] ) + USE SIGNAL ;
    - n_so_29 ( u_engine0 scan_out[8] ) ( u_clamp_29 A ) + USE SIGNAL ;
    - n_out_29 ( u_clamp_29 Y ) ( PIN scan_out[29] ) + USE SIGNAL ;
    - n_si_30 ( PIN scan_in[30] ) ( u_engine0 scan_in[9] ) + USE SIGNAL ;
    - n_so_30 ( u_engine0 scan_out[9] ) ( u_clamp_30 A ) + USE SIGNAL ;
    - n_out_30 ( u_clamp_30 Y ) ( PIN scan_out[30] ) + USE SIGNAL ;
    - n_si_31 ( PIN scan_in[31] ) ( u_engine0 scan_in[10] ) + USE SIGNAL ;
    - n_so_31 ( u_engine0 scan_out[10] ) ( u_clamp_31 A ) + USE SIGNAL ;
    - n_out_31 ( u_clamp_31 Y ) ( PIN scan_out[31] ) + USE SIGNAL ;
    - n_si_32 ( PIN scan_in[32] ) ( u_engine0 scan_in[11] ) + USE SIGNAL ;
    - n_so_32 ( u_engine0 scan_out[11] ) ( u_clamp_32 A ) + USE SIGNAL ;
    - n_out_32 ( u_clamp_32 Y ) ( PIN scan_out[32] ) + USE SIGNAL ;
    - n_si_33 ( PIN scan_in[33] ) ( u_engine1 scan_in[0] ) + USE SIGNAL ;
    - n_so_33 ( u_engine1 scan_out[0] ) ( u_clamp_33 A ) + USE SIGNAL ;
    - n_out_33 ( u_clamp_33 Y ) ( PIN scan_out[33] ) + USE SIGNAL ;
    - n_si_34 ( PIN scan_in[34] ) ( u_engine1 scan_in[1] ) + USE SIGNAL ;
    - n_so_34 ( u_engine1 scan_out[1] ) ( u_clamp_34 A ) + USE SIGNAL ;
    - n_out_34 ( u_clamp_34 Y ) ( PIN scan_out[34] ) + USE SIGNAL ;
    - n_si_35 ( PIN scan_in[35] ) ( u_engine1 scan_in[2] ) + USE SIGNAL ;
    - n_so_35 ( u_engine1 scan_out[2] ) ( u_clamp_35 A ) + USE SIGNAL ;
    - n_out_35 ( u_clamp_35 Y ) ( PIN scan_out[35] ) + USE SIGNAL ;
    - n_si_36 ( PIN scan_in[36] ) ( u_engine1 scan_in[3] ) + USE SIGNAL ;
    - n_so_36 ( u_engine1 scan_out[3] ) ( u_clamp_36 A ) + USE SIGNAL ;
    - n_out_36 ( u_clamp_36 Y ) ( PIN scan_out[36] ) + USE SIGNAL ;
    - n_si_37 ( PIN scan_in[37] ) ( u_engine1 scan_in[4] ) + USE SIGNAL ;
    - n_so_37 ( u_engine1 scan_out[4] ) ( u_clamp_37 A ) + USE SIGNAL ;
    - n_out_37 ( u_clamp_37 Y ) ( PIN scan_out[37] ) + USE SIGNAL ;
    - n_si_38 ( PIN scan_in[38] ) ( u_engine1 scan_in[5] ) + USE SIGNAL ;
    - n_so_38 ( u_engine1 scan_out[5] ) ( u_clamp_38 A ) + USE SIGNAL ;
    - n_out_38 ( u_clamp_38 Y ) ( PIN scan_out[38] ) + USE SIGNAL ;
    - n_si_39 ( PIN scan_in[39] ) ( u_engine1 scan_in[6] ) + USE SIGNAL ;
    - n_so_39 ( u_engine1 scan_out[6] ) ( u_clamp_39 A ) + USE SIGNAL ;
    - n_out_39 ( u_clamp_39 Y ) ( PIN scan_out[39] ) + USE SIGNAL ;
    - n_si_40 ( PIN scan_in[40] ) ( u_engine1 scan_in[7] ) + USE SIGNAL ;
    - n_so_40 ( u_engine1 scan_out[7] ) ( u_clamp_40 A ) + USE SIGNAL ;
    - n_out_40 ( u_clamp_40 Y ) ( PIN scan_out[40] ) + USE SIGNAL ;
    - n_si_41 ( PIN scan_in[41] ) ( u_engine1 scan_in[8] ) + USE SIGNAL ;
    - n_so_41 ( u_engine1 scan_out[8] ) ( u_clamp_41 A ) + USE SIGNAL ;
    - n_out_41 ( u_clamp_41 Y ) ( PIN scan_out[41] ) + USE SIGNAL ;
    - n_si_42 ( PIN scan_in[42] ) ( u_engine1 scan_in[9] ) + USE SIGNAL ;
    - n_so_42 ( u_engine1 scan_out[9] ) ( u_clamp_42 A ) + USE SIGNAL ;
    - n_out_42 ( u_clamp_42 Y ) ( PIN scan_out[42] ) + USE SIGNAL ;
    - n_si_43 ( PIN scan_in[43] ) ( u_engine1 scan_in[10] ) + USE SIGNAL ;
    - n_so_43 ( u_engine1 scan_out[10] ) ( u_clamp_43 A ) + USE SIGNAL ;
    - n_out_43 ( u_clamp_43 Y ) ( PIN scan_out[43] ) + USE SIGNAL ;
    - n_si_44 ( PIN scan_in[44] ) ( u_engine1 scan_in[11] ) + USE SIGNAL ;
    - n_so_44 ( u_engine1 scan_out[11] ) ( u_clamp_44 A ) + USE SIGNAL ;
    - n_out_44 ( u_clamp_44 Y ) ( PIN scan_out[44] ) + USE SIGNAL ;
    - n_si_45 ( PIN scan_in[45] ) ( u_engine2 scan_in[0] ) + USE SIGNAL ;
    - n_so_45 ( u_engine2 scan_out[0] ) ( u_clamp_45 A ) + USE SIGNAL ;
    - n_out_45 ( u_clamp_45 Y ) ( PIN scan_out[45] ) + USE SIGNAL ;
    - n_si_46 ( PIN scan_in[46] ) ( u_engine2 scan_in[1] ) + USE SIGNAL ;
    - n_so_46 ( u_engine2 scan_out[1] ) ( u_clamp_46 A ) + USE SIGNAL ;
    - n_out_46 ( u_clamp_46 Y ) ( PIN scan_out[46] ) + USE SIGNAL ;
    - n_si_47 ( PIN scan_in[47] ) ( u_engine2 scan_in[2] ) + USE SIGNAL ;
    - n_so_47 ( u_engine2 scan_out[2] ) ( u_clamp_47 A ) + USE SIGNAL ;
    - n_out_47 ( u_clamp_47 Y ) ( PIN scan_out[47] ) + USE SIGNAL ;
    - n_si_48 ( PIN scan_in[48] ) ( u_engine2 scan_in[3] ) + USE SIGNAL ;
    - n_so_48 ( u_engine2 scan_out[3] ) ( u_clamp_48 A ) + USE SIGNAL ;
    - n_out_48 ( u_clamp_48 Y ) ( PIN scan_out[48] ) + USE SIGNAL ;
    - n_si_49 ( PIN scan_in[49] ) ( u_engine2 scan_in[4] ) + USE SIGNAL ;
    - n_so_49 ( u_engine2 scan_out[4] ) ( u_clamp_49 A ) + USE SIGNAL ;
    - n_out_49 ( u_clamp_49 Y ) ( PIN scan_out[49] ) + USE SIGNAL ;
    - n_si_50 ( PIN scan_in[50] ) ( u_engine2 scan_in[5] ) + USE SIGNAL ;
    - n_so_50 ( u_engine2 scan_out[5] ) ( u_clamp_50 A ) + USE SIGNAL ;
    - n_out_50 ( u_clamp_50 Y ) ( PIN scan_out[50] ) + USE SIGNAL ;
    - n_si_51 ( PIN scan_in[51] ) ( u_engine2 scan_in[6] ) + USE SIGNAL ;
    - n_so_51 ( u_engine2 scan_out[6] ) ( u_clamp_51 A ) + USE SIGNAL ;
    - n_out_51 ( u_clamp_51 Y ) ( PIN scan_out[51] ) + USE SIGNAL ;
    - n_si_52 ( PIN scan_in[52] ) ( u_engine2 scan_in[7] ) + USE SIGNAL ;
    - n_so_52 ( u_engine2 scan_out[7] ) ( u_clamp_52 A ) + USE SIGNAL ;
    - n_out_52 ( u_clamp_52 Y ) ( PIN scan_out[52] ) + USE SIGNAL ;
    - n_si_53 ( PIN scan_in[53] ) ( u_engine2 scan_in[8] ) + USE SIGNAL ;
    - n_so_53 ( u_engine2 scan_out[8] ) ( u_clamp_53 A ) + USE SIGNAL ;
    - n_out_53 ( u_clamp_53 Y ) ( PIN scan_out[53] ) + USE SIGNAL ;
    - n_si_54 ( PIN scan_in[54] ) ( u_engine2 scan_in[9] ) + USE SIGNAL ;
    - n_so_54 ( u_engine2 scan_out[9] ) ( u_clamp_54 A ) + USE SIGNAL ;
    - n_out_54 ( u_clamp_54 Y ) ( PIN scan_out[54] ) + USE SIGNAL ;
    - n_si_55 ( PIN scan_in[55] ) ( u_engine2 scan_in[10] ) + USE SIGNAL ;
    - n_so_55 ( u_engine2 scan_out[10] ) ( u_clamp_55 A ) + USE SIGNAL ;
    - n_out_55 ( u_clamp_55 Y ) ( PIN scan_out[55] ) + USE SIGNAL ;
    - n_si_56 ( PIN scan_in[56] ) ( u_engine2 scan_in[11] ) + USE SIGNAL ;
    - n_so_56 ( u_engine2 scan_out[11] ) ( u_clamp_56 A ) + USE SIGNAL ;
    - n_out_56 ( u_clamp_56 Y ) ( PIN scan_out[56] ) + USE SIGNAL ;
    - n_si_57 ( PIN scan_in[57] ) ( u_engine3 scan_in[0] ) + USE SIGNAL ;
    - n_so_57 ( u_engine3 scan_out[0] ) ( u_clamp_57 A ) + USE SIGNAL ;
    - n_out_57 ( u_clamp_57 Y ) ( PIN scan_out[57] ) + USE SIGNAL ;
    - n_si_58 ( PIN scan_in[58] ) ( u_engine3 scan_in[1] ) + USE SIGNAL ;
    - n_so_58 ( u_engine3 scan_out[1] ) ( u_clamp_58 A ) + USE SIGNAL ;
    - n_out_58 ( u_clamp_58 Y ) ( PIN scan_out[58] ) + USE SIGNAL ;
    - n_si_59 ( PIN scan_in[59] ) ( u_engine3 scan_in[2] ) + USE SIGNAL ;
    - n_so_59 ( u_engine3 scan_out[2] ) ( u_clamp_59 A ) + USE SIGNAL ;
    - n_out_59 ( u_clamp_59 Y ) ( PIN scan_out[59] ) + USE SIGNAL ;
    - n_si_60 ( PIN scan_in[60] ) ( u_engine3 scan_in[3] ) + USE SIGNAL ;
    - n_so_60 ( u_engine3 scan_out[3] ) ( u_clamp_60 A ) + USE SIGNAL ;
    - n_out_60 ( u_clamp_60 Y ) ( PIN scan_out[60] ) + USE SIGNAL ;
    - n_si_61 ( PIN scan_in[61] ) ( u_engine3 scan_in[4] ) + USE SIGNAL ;
    - n_so_61 ( u_engine3 scan_out[4] ) ( u_clamp_61 A ) + USE SIGNAL ;
    - n_out_61 ( u_clamp_61 Y ) ( PIN scan_out[61] ) + USE SIGNAL ;
    - n_si_62 ( PIN scan_in[62] ) ( u_engine3 scan_in[5] ) + USE SIGNAL ;
    - n_so_62 ( u_engine3 scan_out[5] ) ( u_clamp_62 A ) + USE SIGNAL ;
    - n_out_62 ( u_clamp_62 Y ) ( PIN scan_out[62] ) + USE SIGNAL ;
    - n_si_63 ( PIN scan_in[63] ) ( u_engine3 scan_in[6] ) + USE SIGNAL ;
    - n_so_63 ( u_engine3 scan_out[6] ) ( u_clamp_63 A ) + USE SIGNAL ;
    - n_out_63 ( u_clamp_63 Y ) ( PIN scan_out[63] ) + USE SIGNAL ;
    - n_si_64 ( PIN scan_in[64] ) ( u_engine3 scan_in[7] ) + USE SIGNAL ;
    - n_so_64 ( u_engine3 scan_out[7] ) ( u_clamp_64 A ) + USE SIGNAL ;
    - n_out_64 ( u_clamp_64 Y ) ( PIN scan_out[64] ) + USE SIGNAL ;
    - n_si_65 ( PIN scan_in[65] ) ( u_engine3 scan_in[8] ) + USE SIGNAL ;
    - n_so_65 ( u_engine3 scan_out[8] ) ( u_clamp_65 A ) + USE SIGNAL ;
    - n_out_65 ( u_clamp_65 Y ) ( PIN scan_out[65] ) + USE SIGNAL ;
    - n_si_66 ( PIN scan_in[66] ) ( u_engine3 scan_in[9] ) + USE SIGNAL ;
    - n_so_66 ( u_engine3 scan_out[9] ) ( u_clamp_66 A ) + USE SIGNAL ;
    - n_out_66 ( u_clamp_66 Y ) ( PIN scan_out[66] ) + USE SIGNAL ;
    - n_si_67 ( PIN scan_in[67] ) ( u_engine3 scan_in[10] ) + USE SIGNAL ;
    - n_so_67 ( u_engine3 scan_out[10] ) ( u_clamp_67 A ) + USE SIGNAL ;
    - n_out_67 ( u_clamp_67 Y ) ( PIN scan_out[67] ) + USE SIGNAL ;
    - n_si_68 ( PIN scan_in[68] ) ( u_engine3 scan_in[11] ) + USE SIGNAL ;
    - n_so_68 ( u_engine3 scan_out[11] ) ( u_clamp_68 A ) + USE SIGNAL ;
    - n_out_68 ( u_clamp_68 Y ) ( PIN scan_out[68] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain_0_0 CLK ) ( chain_0_1 CLK ) ( chain_0_2 CLK ) ( chain_1_0 CLK ) ( chain_1_1 CLK ) ( chain_1_2 CLK ) ( chain_2_0 CLK ) ( chain_2_1 CLK ) ( chain_2_2 CLK ) ( chain_3_0 CLK ) ( chain_3_1 CLK ) ( chain_3_2 CLK ) ( chain_4_0 CLK ) ( chain_4_1 CLK ) ( chain_4_2 CLK ) ( chain_5_0 CLK ) ( chain_5_1 CLK ) ( chain_5_2 CLK ) ( chain_6_0 CLK ) ( chain_6_1 CLK ) ( chain_6_2 CLK ) ( chain_7_0 CLK ) ( chain_7_1 CLK ) ( chain_7_2 CLK ) ( chain_8_0 CLK ) ( chain_8_1 CLK ) ( chain_8_2 CLK ) ( chain_9_0 CLK ) ( chain_9_1 CLK ) ( chain_9_2 CLK ) ( chain_10_0 CLK ) ( chain_10_1 CLK ) ( chain_10_2 CLK ) ( chain_11_0 CLK ) ( chain_11_1 CLK ) ( chain_11_2 CLK ) ( chain_12_0 CLK ) ( chain_12_1 CLK ) ( chain_12_2 CLK ) ( chain_13_0 CLK ) ( chain_13_1 CLK ) ( chain_13_2 CLK ) ( chain_14_0 CLK ) ( chain_14_1 CLK ) ( chain_14_2 CLK ) ( chain_15_0 CLK ) ( chain_15_1 CLK ) ( chain_15_2 CLK ) ( chain_16_0 CLK ) ( chain_16_1 CLK ) ( chain_16_2 CLK ) ( chain_17_0 CLK ) ( chain_17_1 CLK ) ( chain_17_2 CLK ) ( chain_18_0 CLK ) ( chain_18_1 CLK ) ( chain_18_2 CLK ) ( chain_19_0 CLK ) ( chain_19_1 CLK ) ( chain_19_2 CLK ) + USE SIGNAL ;
    - tck ( PIN tck ) ( chain_20_0 CLK ) ( chain_20_1 CLK ) ( chain_20_2 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
