# Written by flow/views.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rcd
  FOREIGN rcd 0 0 ;
  CLASS BLOCK ;
  SIZE 2039.04 BY 1576.26 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1133.01 0 1133.71 1 ;
    END
  END clk
  PIN rpt_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1003.01 0 1003.71 1 ;
    END
  END rpt_data[0]
  PIN rpt_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1023.01 0 1023.71 1 ;
    END
  END rpt_data[10]
  PIN rpt_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1025.01 0 1025.71 1 ;
    END
  END rpt_data[11]
  PIN rpt_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1027.01 0 1027.71 1 ;
    END
  END rpt_data[12]
  PIN rpt_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1029.01 0 1029.71 1 ;
    END
  END rpt_data[13]
  PIN rpt_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1031.01 0 1031.71 1 ;
    END
  END rpt_data[14]
  PIN rpt_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1033.01 0 1033.71 1 ;
    END
  END rpt_data[15]
  PIN rpt_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1035.01 0 1035.71 1 ;
    END
  END rpt_data[16]
  PIN rpt_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1037.01 0 1037.71 1 ;
    END
  END rpt_data[17]
  PIN rpt_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1039.01 0 1039.71 1 ;
    END
  END rpt_data[18]
  PIN rpt_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1041.01 0 1041.71 1 ;
    END
  END rpt_data[19]
  PIN rpt_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1005.01 0 1005.71 1 ;
    END
  END rpt_data[1]
  PIN rpt_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1043.01 0 1043.71 1 ;
    END
  END rpt_data[20]
  PIN rpt_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1045.01 0 1045.71 1 ;
    END
  END rpt_data[21]
  PIN rpt_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1047.01 0 1047.71 1 ;
    END
  END rpt_data[22]
  PIN rpt_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1049.01 0 1049.71 1 ;
    END
  END rpt_data[23]
  PIN rpt_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1051.01 0 1051.71 1 ;
    END
  END rpt_data[24]
  PIN rpt_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1053.01 0 1053.71 1 ;
    END
  END rpt_data[25]
  PIN rpt_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1055.01 0 1055.71 1 ;
    END
  END rpt_data[26]
  PIN rpt_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1057.01 0 1057.71 1 ;
    END
  END rpt_data[27]
  PIN rpt_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1059.01 0 1059.71 1 ;
    END
  END rpt_data[28]
  PIN rpt_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1061.01 0 1061.71 1 ;
    END
  END rpt_data[29]
  PIN rpt_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1007.01 0 1007.71 1 ;
    END
  END rpt_data[2]
  PIN rpt_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1063.01 0 1063.71 1 ;
    END
  END rpt_data[30]
  PIN rpt_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1065.01 0 1065.71 1 ;
    END
  END rpt_data[31]
  PIN rpt_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1067.01 0 1067.71 1 ;
    END
  END rpt_data[32]
  PIN rpt_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1069.01 0 1069.71 1 ;
    END
  END rpt_data[33]
  PIN rpt_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1071.01 0 1071.71 1 ;
    END
  END rpt_data[34]
  PIN rpt_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1073.01 0 1073.71 1 ;
    END
  END rpt_data[35]
  PIN rpt_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1075.01 0 1075.71 1 ;
    END
  END rpt_data[36]
  PIN rpt_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1077.01 0 1077.71 1 ;
    END
  END rpt_data[37]
  PIN rpt_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1079.01 0 1079.71 1 ;
    END
  END rpt_data[38]
  PIN rpt_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1081.01 0 1081.71 1 ;
    END
  END rpt_data[39]
  PIN rpt_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1009.01 0 1009.71 1 ;
    END
  END rpt_data[3]
  PIN rpt_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1083.01 0 1083.71 1 ;
    END
  END rpt_data[40]
  PIN rpt_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1085.01 0 1085.71 1 ;
    END
  END rpt_data[41]
  PIN rpt_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1087.01 0 1087.71 1 ;
    END
  END rpt_data[42]
  PIN rpt_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1089.01 0 1089.71 1 ;
    END
  END rpt_data[43]
  PIN rpt_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1091.01 0 1091.71 1 ;
    END
  END rpt_data[44]
  PIN rpt_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1093.01 0 1093.71 1 ;
    END
  END rpt_data[45]
  PIN rpt_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1095.01 0 1095.71 1 ;
    END
  END rpt_data[46]
  PIN rpt_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1097.01 0 1097.71 1 ;
    END
  END rpt_data[47]
  PIN rpt_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1099.01 0 1099.71 1 ;
    END
  END rpt_data[48]
  PIN rpt_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1101.01 0 1101.71 1 ;
    END
  END rpt_data[49]
  PIN rpt_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1011.01 0 1011.71 1 ;
    END
  END rpt_data[4]
  PIN rpt_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1103.01 0 1103.71 1 ;
    END
  END rpt_data[50]
  PIN rpt_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1105.01 0 1105.71 1 ;
    END
  END rpt_data[51]
  PIN rpt_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1107.01 0 1107.71 1 ;
    END
  END rpt_data[52]
  PIN rpt_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1109.01 0 1109.71 1 ;
    END
  END rpt_data[53]
  PIN rpt_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1111.01 0 1111.71 1 ;
    END
  END rpt_data[54]
  PIN rpt_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1113.01 0 1113.71 1 ;
    END
  END rpt_data[55]
  PIN rpt_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1115.01 0 1115.71 1 ;
    END
  END rpt_data[56]
  PIN rpt_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1117.01 0 1117.71 1 ;
    END
  END rpt_data[57]
  PIN rpt_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1119.01 0 1119.71 1 ;
    END
  END rpt_data[58]
  PIN rpt_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1121.01 0 1121.71 1 ;
    END
  END rpt_data[59]
  PIN rpt_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1013.01 0 1013.71 1 ;
    END
  END rpt_data[5]
  PIN rpt_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1123.01 0 1123.71 1 ;
    END
  END rpt_data[60]
  PIN rpt_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1125.01 0 1125.71 1 ;
    END
  END rpt_data[61]
  PIN rpt_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1127.01 0 1127.71 1 ;
    END
  END rpt_data[62]
  PIN rpt_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1129.01 0 1129.71 1 ;
    END
  END rpt_data[63]
  PIN rpt_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1015.01 0 1015.71 1 ;
    END
  END rpt_data[6]
  PIN rpt_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1017.01 0 1017.71 1 ;
    END
  END rpt_data[7]
  PIN rpt_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1019.01 0 1019.71 1 ;
    END
  END rpt_data[8]
  PIN rpt_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1021.01 0 1021.71 1 ;
    END
  END rpt_data[9]
  PIN rpt_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1131.01 0 1131.71 1 ;
    END
  END rpt_ready
  PIN rpt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1001.01 0 1001.71 1 ;
    END
  END rpt_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1135.01 0 1135.71 1 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1137.01 0 1137.71 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1141.01 0 1141.71 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1143.01 0 1143.71 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1145.01 0 1145.71 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1147.01 0 1147.71 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1149.01 0 1149.71 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1151.01 0 1151.71 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1153.01 0 1153.71 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1155.01 0 1155.71 1 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1157.01 0 1157.71 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1159.01 0 1159.71 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1161.01 0 1161.71 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1163.01 0 1163.71 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1165.01 0 1165.71 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1167.01 0 1167.71 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1169.01 0 1169.71 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1171.01 0 1171.71 1 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1139.01 0 1139.71 1 ;
    END
  END test_mode
  PIN tone_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  873.01 0 873.71 1 ;
    END
  END tone_data[0]
  PIN tone_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  893.01 0 893.71 1 ;
    END
  END tone_data[10]
  PIN tone_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  895.01 0 895.71 1 ;
    END
  END tone_data[11]
  PIN tone_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  897.01 0 897.71 1 ;
    END
  END tone_data[12]
  PIN tone_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  899.01 0 899.71 1 ;
    END
  END tone_data[13]
  PIN tone_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  901.01 0 901.71 1 ;
    END
  END tone_data[14]
  PIN tone_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  903.01 0 903.71 1 ;
    END
  END tone_data[15]
  PIN tone_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  905.01 0 905.71 1 ;
    END
  END tone_data[16]
  PIN tone_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  907.01 0 907.71 1 ;
    END
  END tone_data[17]
  PIN tone_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  909.01 0 909.71 1 ;
    END
  END tone_data[18]
  PIN tone_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  911.01 0 911.71 1 ;
    END
  END tone_data[19]
  PIN tone_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  875.01 0 875.71 1 ;
    END
  END tone_data[1]
  PIN tone_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  913.01 0 913.71 1 ;
    END
  END tone_data[20]
  PIN tone_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  915.01 0 915.71 1 ;
    END
  END tone_data[21]
  PIN tone_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  917.01 0 917.71 1 ;
    END
  END tone_data[22]
  PIN tone_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  919.01 0 919.71 1 ;
    END
  END tone_data[23]
  PIN tone_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  921.01 0 921.71 1 ;
    END
  END tone_data[24]
  PIN tone_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  923.01 0 923.71 1 ;
    END
  END tone_data[25]
  PIN tone_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  925.01 0 925.71 1 ;
    END
  END tone_data[26]
  PIN tone_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  927.01 0 927.71 1 ;
    END
  END tone_data[27]
  PIN tone_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  929.01 0 929.71 1 ;
    END
  END tone_data[28]
  PIN tone_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  931.01 0 931.71 1 ;
    END
  END tone_data[29]
  PIN tone_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  877.01 0 877.71 1 ;
    END
  END tone_data[2]
  PIN tone_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  933.01 0 933.71 1 ;
    END
  END tone_data[30]
  PIN tone_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  935.01 0 935.71 1 ;
    END
  END tone_data[31]
  PIN tone_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  937.01 0 937.71 1 ;
    END
  END tone_data[32]
  PIN tone_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  939.01 0 939.71 1 ;
    END
  END tone_data[33]
  PIN tone_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  941.01 0 941.71 1 ;
    END
  END tone_data[34]
  PIN tone_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  943.01 0 943.71 1 ;
    END
  END tone_data[35]
  PIN tone_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  945.01 0 945.71 1 ;
    END
  END tone_data[36]
  PIN tone_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  947.01 0 947.71 1 ;
    END
  END tone_data[37]
  PIN tone_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  949.01 0 949.71 1 ;
    END
  END tone_data[38]
  PIN tone_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  951.01 0 951.71 1 ;
    END
  END tone_data[39]
  PIN tone_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  879.01 0 879.71 1 ;
    END
  END tone_data[3]
  PIN tone_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  953.01 0 953.71 1 ;
    END
  END tone_data[40]
  PIN tone_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  955.01 0 955.71 1 ;
    END
  END tone_data[41]
  PIN tone_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  957.01 0 957.71 1 ;
    END
  END tone_data[42]
  PIN tone_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  959.01 0 959.71 1 ;
    END
  END tone_data[43]
  PIN tone_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  961.01 0 961.71 1 ;
    END
  END tone_data[44]
  PIN tone_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  963.01 0 963.71 1 ;
    END
  END tone_data[45]
  PIN tone_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  965.01 0 965.71 1 ;
    END
  END tone_data[46]
  PIN tone_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  967.01 0 967.71 1 ;
    END
  END tone_data[47]
  PIN tone_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  969.01 0 969.71 1 ;
    END
  END tone_data[48]
  PIN tone_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  971.01 0 971.71 1 ;
    END
  END tone_data[49]
  PIN tone_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  881.01 0 881.71 1 ;
    END
  END tone_data[4]
  PIN tone_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  973.01 0 973.71 1 ;
    END
  END tone_data[50]
  PIN tone_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  975.01 0 975.71 1 ;
    END
  END tone_data[51]
  PIN tone_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  977.01 0 977.71 1 ;
    END
  END tone_data[52]
  PIN tone_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  979.01 0 979.71 1 ;
    END
  END tone_data[53]
  PIN tone_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  981.01 0 981.71 1 ;
    END
  END tone_data[54]
  PIN tone_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  983.01 0 983.71 1 ;
    END
  END tone_data[55]
  PIN tone_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  985.01 0 985.71 1 ;
    END
  END tone_data[56]
  PIN tone_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  987.01 0 987.71 1 ;
    END
  END tone_data[57]
  PIN tone_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  989.01 0 989.71 1 ;
    END
  END tone_data[58]
  PIN tone_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  991.01 0 991.71 1 ;
    END
  END tone_data[59]
  PIN tone_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  883.01 0 883.71 1 ;
    END
  END tone_data[5]
  PIN tone_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  993.01 0 993.71 1 ;
    END
  END tone_data[60]
  PIN tone_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  995.01 0 995.71 1 ;
    END
  END tone_data[61]
  PIN tone_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  997.01 0 997.71 1 ;
    END
  END tone_data[62]
  PIN tone_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  999.01 0 999.71 1 ;
    END
  END tone_data[63]
  PIN tone_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  885.01 0 885.71 1 ;
    END
  END tone_data[6]
  PIN tone_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  887.01 0 887.71 1 ;
    END
  END tone_data[7]
  PIN tone_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  889.01 0 889.71 1 ;
    END
  END tone_data[8]
  PIN tone_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  891.01 0 891.71 1 ;
    END
  END tone_data[9]
  PIN tone_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  871.01 0 871.71 1 ;
    END
  END tone_last
  PIN tone_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  867.01 0 867.71 1 ;
    END
  END tone_ready
  PIN tone_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  869.01 0 869.71 1 ;
    END
  END tone_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1993.68 11.12 1997.68 1565.14 ;
        RECT  1918.08 11.12 1922.08 1565.14 ;
        RECT  1842.48 11.12 1846.48 1565.14 ;
        RECT  1766.88 11.12 1770.88 1565.14 ;
        RECT  1691.28 11.12 1695.28 1565.14 ;
        RECT  1615.68 11.12 1619.68 1565.14 ;
        RECT  1540.08 11.12 1544.08 1565.14 ;
        RECT  1464.48 11.12 1468.48 1565.14 ;
        RECT  1388.88 11.12 1392.88 1565.14 ;
        RECT  1313.28 10.71 1317.28 1565.14 ;
        RECT  1237.68 10.71 1241.68 1565.14 ;
        RECT  1162.08 10.71 1166.08 1565.14 ;
        RECT  1086.48 10.71 1090.48 1565.14 ;
        RECT  1010.88 10.71 1014.88 1565.14 ;
        RECT  935.28 10.71 939.28 1565.14 ;
        RECT  859.68 10.71 863.68 1565.14 ;
        RECT  784.08 10.71 788.08 1565.14 ;
        RECT  708.48 10.71 712.48 1565.14 ;
        RECT  632.88 11.12 636.88 1565.14 ;
        RECT  557.28 11.12 561.28 1565.14 ;
        RECT  481.68 11.12 485.68 1565.14 ;
        RECT  406.08 11.12 410.08 1565.14 ;
        RECT  330.48 11.12 334.48 1565.14 ;
        RECT  254.88 11.12 258.88 1565.14 ;
        RECT  179.28 11.12 183.28 1565.14 ;
        RECT  103.68 11.12 107.68 1565.14 ;
        RECT  28.08 11.12 32.08 1565.14 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2005.68 11.12 2009.68 1565.14 ;
        RECT  1930.08 11.12 1934.08 1565.14 ;
        RECT  1854.48 11.12 1858.48 1565.14 ;
        RECT  1778.88 11.12 1782.88 1565.14 ;
        RECT  1703.28 11.12 1707.28 1565.14 ;
        RECT  1627.68 11.12 1631.68 1565.14 ;
        RECT  1552.08 11.12 1556.08 1565.14 ;
        RECT  1476.48 11.12 1480.48 1565.14 ;
        RECT  1400.88 11.12 1404.88 1565.14 ;
        RECT  1325.28 11.12 1329.28 1565.55 ;
        RECT  1249.68 11.12 1253.68 1565.55 ;
        RECT  1174.08 11.12 1178.08 1565.55 ;
        RECT  1098.48 11.12 1102.48 1565.55 ;
        RECT  1022.88 11.12 1026.88 1565.55 ;
        RECT  947.28 11.12 951.28 1565.55 ;
        RECT  871.68 11.12 875.68 1565.55 ;
        RECT  796.08 11.12 800.08 1565.55 ;
        RECT  720.48 11.12 724.48 1565.55 ;
        RECT  644.88 11.12 648.88 1565.14 ;
        RECT  569.28 11.12 573.28 1565.14 ;
        RECT  493.68 11.12 497.68 1565.14 ;
        RECT  418.08 11.12 422.08 1565.14 ;
        RECT  342.48 11.12 346.48 1565.14 ;
        RECT  266.88 11.12 270.88 1565.14 ;
        RECT  191.28 11.12 195.28 1565.14 ;
        RECT  115.68 11.12 119.68 1565.14 ;
        RECT  40.08 11.12 44.08 1565.14 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0.000 0.000 2039.040 1576.260 ;
    LAYER Metal2 ;
     RECT  0.000 0.000 2039.040 1576.260 ;
    LAYER Metal3 ;
     RECT  0.000 0.000 2039.040 1576.260 ;
    LAYER Metal4 ;
     RECT  0.000 0.000 2039.040 1576.260 ;
    LAYER Metal5 ;
     RECT  0.000 0.000 2039.040 1576.260 ;
    LAYER TopMetal1 ;
     RECT  0.000 0.000 2039.040 1576.260 ;
  END
END rcd
END LIBRARY
