VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tdi
  FOREIGN tdi 0 0 ;
  CLASS BLOCK ;
  SIZE 2849.7 BY 2042.72 ;
  PIN cfg_error[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1404.08 0 1404.22 0.485 ;
    END
  END cfg_error[0]
  PIN cfg_error[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1426.16 0 1426.3 0.485 ;
    END
  END cfg_error[1]
  PIN cfg_error[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1423.4 0 1423.54 0.485 ;
    END
  END cfg_error[2]
  PIN cfg_error[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1437.2 0 1437.34 0.485 ;
    END
  END cfg_error[3]
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1424.71 0 1424.99 1 ;
    END
  END clk_core
  PIN dm_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 23.99 2849.7 24.29 ;
    END
  END dm_data[0]
  PIN dm_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 121.91 2849.7 122.21 ;
    END
  END dm_data[10]
  PIN dm_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 119.19 2849.7 119.49 ;
    END
  END dm_data[11]
  PIN dm_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 116.47 2849.7 116.77 ;
    END
  END dm_data[12]
  PIN dm_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 113.75 2849.7 114.05 ;
    END
  END dm_data[13]
  PIN dm_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 111.03 2849.7 111.33 ;
    END
  END dm_data[14]
  PIN dm_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 108.31 2849.7 108.61 ;
    END
  END dm_data[15]
  PIN dm_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 105.59 2849.7 105.89 ;
    END
  END dm_data[16]
  PIN dm_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 102.87 2849.7 103.17 ;
    END
  END dm_data[17]
  PIN dm_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 100.15 2849.7 100.45 ;
    END
  END dm_data[18]
  PIN dm_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 97.43 2849.7 97.73 ;
    END
  END dm_data[19]
  PIN dm_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 94.71 2849.7 95.01 ;
    END
  END dm_data[1]
  PIN dm_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 91.99 2849.7 92.29 ;
    END
  END dm_data[20]
  PIN dm_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 89.27 2849.7 89.57 ;
    END
  END dm_data[21]
  PIN dm_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 86.55 2849.7 86.85 ;
    END
  END dm_data[22]
  PIN dm_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 83.83 2849.7 84.13 ;
    END
  END dm_data[23]
  PIN dm_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 81.11 2849.7 81.41 ;
    END
  END dm_data[24]
  PIN dm_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 78.39 2849.7 78.69 ;
    END
  END dm_data[25]
  PIN dm_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 75.67 2849.7 75.97 ;
    END
  END dm_data[26]
  PIN dm_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 72.95 2849.7 73.25 ;
    END
  END dm_data[27]
  PIN dm_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 70.23 2849.7 70.53 ;
    END
  END dm_data[28]
  PIN dm_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 67.51 2849.7 67.81 ;
    END
  END dm_data[29]
  PIN dm_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 64.79 2849.7 65.09 ;
    END
  END dm_data[2]
  PIN dm_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 62.07 2849.7 62.37 ;
    END
  END dm_data[30]
  PIN dm_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 59.35 2849.7 59.65 ;
    END
  END dm_data[31]
  PIN dm_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 56.63 2849.7 56.93 ;
    END
  END dm_data[3]
  PIN dm_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 53.91 2849.7 54.21 ;
    END
  END dm_data[4]
  PIN dm_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 51.19 2849.7 51.49 ;
    END
  END dm_data[5]
  PIN dm_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 48.47 2849.7 48.77 ;
    END
  END dm_data[6]
  PIN dm_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 45.75 2849.7 46.05 ;
    END
  END dm_data[7]
  PIN dm_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 43.03 2849.7 43.33 ;
    END
  END dm_data[8]
  PIN dm_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 40.31 2849.7 40.61 ;
    END
  END dm_data[9]
  PIN dm_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 37.59 2849.7 37.89 ;
    END
  END dm_last
  PIN dm_plp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 34.87 2849.7 35.17 ;
    END
  END dm_plp[0]
  PIN dm_plp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 32.15 2849.7 32.45 ;
    END
  END dm_plp[1]
  PIN dm_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 29.43 2849.7 29.73 ;
    END
  END dm_ready
  PIN dm_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2848.9 26.71 2849.7 27.01 ;
    END
  END dm_valid
  PIN in_cfg
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 23.99 0.8 24.29 ;
    END
  END in_cfg
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 72.95 0.8 73.25 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 43.03 0.8 43.33 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 119.19 0.8 119.49 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 70.23 0.8 70.53 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 81.11 0.8 81.41 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 40.31 0.8 40.61 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 67.51 0.8 67.81 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 29.43 0.8 29.73 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 100.15 0.8 100.45 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 37.59 0.8 37.89 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 26.71 0.8 27.01 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 113.75 0.8 114.05 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 62.07 0.8 62.37 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 34.87 0.8 35.17 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 102.87 0.8 103.17 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 59.35 0.8 59.65 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 78.39 0.8 78.69 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 83.83 0.8 84.13 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 56.63 0.8 56.93 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 121.91 0.8 122.21 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 94.71 0.8 95.01 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 53.91 0.8 54.21 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 91.99 0.8 92.29 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 105.59 0.8 105.89 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 51.19 0.8 51.49 ;
    END
  END in_data[31]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 97.43 0.8 97.73 ;
    END
  END in_data[3]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 86.55 0.8 86.85 ;
    END
  END in_data[4]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 108.31 0.8 108.61 ;
    END
  END in_data[5]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 48.47 0.8 48.77 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 116.47 0.8 116.77 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 32.15 0.8 32.45 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 89.27 0.8 89.57 ;
    END
  END in_data[9]
  PIN in_plp[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 45.75 0.8 46.05 ;
    END
  END in_plp[0]
  PIN in_plp[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 64.79 0.8 65.09 ;
    END
  END in_plp[1]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 75.67 0.8 75.97 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 111.03 0.8 111.33 ;
    END
  END in_valid
  PIN mem_rdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1547.6 2042.235 1547.74 2042.72 ;
    END
  END mem_rdata[0]
  PIN mem_rdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1362.68 2042.235 1362.82 2042.72 ;
    END
  END mem_rdata[10]
  PIN mem_rdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1426.16 2042.235 1426.3 2042.72 ;
    END
  END mem_rdata[11]
  PIN mem_rdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1406.84 2042.235 1406.98 2042.72 ;
    END
  END mem_rdata[12]
  PIN mem_rdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1431.68 2042.235 1431.82 2042.72 ;
    END
  END mem_rdata[13]
  PIN mem_rdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1434.44 2042.235 1434.58 2042.72 ;
    END
  END mem_rdata[14]
  PIN mem_rdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1313 2042.235 1313.14 2042.72 ;
    END
  END mem_rdata[15]
  PIN mem_rdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1412.36 2042.235 1412.5 2042.72 ;
    END
  END mem_rdata[16]
  PIN mem_rdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1326.8 2042.235 1326.94 2042.72 ;
    END
  END mem_rdata[17]
  PIN mem_rdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1442.72 2042.235 1442.86 2042.72 ;
    END
  END mem_rdata[18]
  PIN mem_rdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1417.88 2042.235 1418.02 2042.72 ;
    END
  END mem_rdata[19]
  PIN mem_rdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1357.16 2042.235 1357.3 2042.72 ;
    END
  END mem_rdata[1]
  PIN mem_rdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1448.24 2042.235 1448.38 2042.72 ;
    END
  END mem_rdata[20]
  PIN mem_rdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1451 2042.235 1451.14 2042.72 ;
    END
  END mem_rdata[21]
  PIN mem_rdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1415.12 2042.235 1415.26 2042.72 ;
    END
  END mem_rdata[22]
  PIN mem_rdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1453.76 2042.235 1453.9 2042.72 ;
    END
  END mem_rdata[23]
  PIN mem_rdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1354.4 2042.235 1354.54 2042.72 ;
    END
  END mem_rdata[24]
  PIN mem_rdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1459.28 2042.235 1459.42 2042.72 ;
    END
  END mem_rdata[25]
  PIN mem_rdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1390.28 2042.235 1390.42 2042.72 ;
    END
  END mem_rdata[26]
  PIN mem_rdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1462.04 2042.235 1462.18 2042.72 ;
    END
  END mem_rdata[27]
  PIN mem_rdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1464.8 2042.235 1464.94 2042.72 ;
    END
  END mem_rdata[28]
  PIN mem_rdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1351.64 2042.235 1351.78 2042.72 ;
    END
  END mem_rdata[29]
  PIN mem_rdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1324.04 2042.235 1324.18 2042.72 ;
    END
  END mem_rdata[2]
  PIN mem_rdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1470.32 2042.235 1470.46 2042.72 ;
    END
  END mem_rdata[30]
  PIN mem_rdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1473.08 2042.235 1473.22 2042.72 ;
    END
  END mem_rdata[31]
  PIN mem_rdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1475.84 2042.235 1475.98 2042.72 ;
    END
  END mem_rdata[3]
  PIN mem_rdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1348.88 2042.235 1349.02 2042.72 ;
    END
  END mem_rdata[4]
  PIN mem_rdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1478.6 2042.235 1478.74 2042.72 ;
    END
  END mem_rdata[5]
  PIN mem_rdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1481.36 2042.235 1481.5 2042.72 ;
    END
  END mem_rdata[6]
  PIN mem_rdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1343.36 2042.235 1343.5 2042.72 ;
    END
  END mem_rdata[7]
  PIN mem_rdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1404.08 2042.235 1404.22 2042.72 ;
    END
  END mem_rdata[8]
  PIN mem_rdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1310.24 2042.235 1310.38 2042.72 ;
    END
  END mem_rdata[9]
  PIN mem_rdata_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1346.12 2042.235 1346.26 2042.72 ;
    END
  END mem_rdata_valid
  PIN mem_req_addr[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1492.4 2042.235 1492.54 2042.72 ;
    END
  END mem_req_addr[0]
  PIN mem_req_addr[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1401.32 2042.235 1401.46 2042.72 ;
    END
  END mem_req_addr[10]
  PIN mem_req_addr[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1484.12 2042.235 1484.26 2042.72 ;
    END
  END mem_req_addr[11]
  PIN mem_req_addr[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1497.92 2042.235 1498.06 2042.72 ;
    END
  END mem_req_addr[12]
  PIN mem_req_addr[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1321.28 2042.235 1321.42 2042.72 ;
    END
  END mem_req_addr[13]
  PIN mem_req_addr[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1398.56 2042.235 1398.7 2042.72 ;
    END
  END mem_req_addr[14]
  PIN mem_req_addr[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1393.04 2042.235 1393.18 2042.72 ;
    END
  END mem_req_addr[15]
  PIN mem_req_addr[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1503.44 2042.235 1503.58 2042.72 ;
    END
  END mem_req_addr[16]
  PIN mem_req_addr[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1439.96 2042.235 1440.1 2042.72 ;
    END
  END mem_req_addr[1]
  PIN mem_req_addr[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1395.8 2042.235 1395.94 2042.72 ;
    END
  END mem_req_addr[2]
  PIN mem_req_addr[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1340.6 2042.235 1340.74 2042.72 ;
    END
  END mem_req_addr[3]
  PIN mem_req_addr[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1511.72 2042.235 1511.86 2042.72 ;
    END
  END mem_req_addr[4]
  PIN mem_req_addr[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1489.64 2042.235 1489.78 2042.72 ;
    END
  END mem_req_addr[5]
  PIN mem_req_addr[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1376.48 2042.235 1376.62 2042.72 ;
    END
  END mem_req_addr[6]
  PIN mem_req_addr[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1506.2 2042.235 1506.34 2042.72 ;
    END
  END mem_req_addr[7]
  PIN mem_req_addr[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1500.68 2042.235 1500.82 2042.72 ;
    END
  END mem_req_addr[8]
  PIN mem_req_addr[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1517.24 2042.235 1517.38 2042.72 ;
    END
  END mem_req_addr[9]
  PIN mem_req_bank[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1318.52 2042.235 1318.66 2042.72 ;
    END
  END mem_req_bank[0]
  PIN mem_req_bank[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1467.56 2042.235 1467.7 2042.72 ;
    END
  END mem_req_bank[1]
  PIN mem_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1520 2042.235 1520.14 2042.72 ;
    END
  END mem_req_valid
  PIN mem_req_wdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1456.52 2042.235 1456.66 2042.72 ;
    END
  END mem_req_wdata[0]
  PIN mem_req_wdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1387.52 2042.235 1387.66 2042.72 ;
    END
  END mem_req_wdata[10]
  PIN mem_req_wdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1337.84 2042.235 1337.98 2042.72 ;
    END
  END mem_req_wdata[11]
  PIN mem_req_wdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1445.48 2042.235 1445.62 2042.72 ;
    END
  END mem_req_wdata[12]
  PIN mem_req_wdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1522.76 2042.235 1522.9 2042.72 ;
    END
  END mem_req_wdata[13]
  PIN mem_req_wdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1384.76 2042.235 1384.9 2042.72 ;
    END
  END mem_req_wdata[14]
  PIN mem_req_wdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1525.52 2042.235 1525.66 2042.72 ;
    END
  END mem_req_wdata[15]
  PIN mem_req_wdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1514.48 2042.235 1514.62 2042.72 ;
    END
  END mem_req_wdata[16]
  PIN mem_req_wdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1423.4 2042.235 1423.54 2042.72 ;
    END
  END mem_req_wdata[17]
  PIN mem_req_wdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1382 2042.235 1382.14 2042.72 ;
    END
  END mem_req_wdata[18]
  PIN mem_req_wdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1531.04 2042.235 1531.18 2042.72 ;
    END
  END mem_req_wdata[19]
  PIN mem_req_wdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1533.8 2042.235 1533.94 2042.72 ;
    END
  END mem_req_wdata[1]
  PIN mem_req_wdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1335.08 2042.235 1335.22 2042.72 ;
    END
  END mem_req_wdata[20]
  PIN mem_req_wdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1379.24 2042.235 1379.38 2042.72 ;
    END
  END mem_req_wdata[21]
  PIN mem_req_wdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1420.64 2042.235 1420.78 2042.72 ;
    END
  END mem_req_wdata[22]
  PIN mem_req_wdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1508.96 2042.235 1509.1 2042.72 ;
    END
  END mem_req_wdata[23]
  PIN mem_req_wdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1304.72 2042.235 1304.86 2042.72 ;
    END
  END mem_req_wdata[24]
  PIN mem_req_wdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1315.76 2042.235 1315.9 2042.72 ;
    END
  END mem_req_wdata[25]
  PIN mem_req_wdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1409.6 2042.235 1409.74 2042.72 ;
    END
  END mem_req_wdata[26]
  PIN mem_req_wdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1536.56 2042.235 1536.7 2042.72 ;
    END
  END mem_req_wdata[27]
  PIN mem_req_wdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1542.08 2042.235 1542.22 2042.72 ;
    END
  END mem_req_wdata[28]
  PIN mem_req_wdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1373.72 2042.235 1373.86 2042.72 ;
    END
  END mem_req_wdata[29]
  PIN mem_req_wdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1544.84 2042.235 1544.98 2042.72 ;
    END
  END mem_req_wdata[2]
  PIN mem_req_wdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1359.92 2042.235 1360.06 2042.72 ;
    END
  END mem_req_wdata[30]
  PIN mem_req_wdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1332.32 2042.235 1332.46 2042.72 ;
    END
  END mem_req_wdata[31]
  PIN mem_req_wdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1370.96 2042.235 1371.1 2042.72 ;
    END
  END mem_req_wdata[3]
  PIN mem_req_wdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1307.48 2042.235 1307.62 2042.72 ;
    END
  END mem_req_wdata[4]
  PIN mem_req_wdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1428.92 2042.235 1429.06 2042.72 ;
    END
  END mem_req_wdata[5]
  PIN mem_req_wdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1437.2 2042.235 1437.34 2042.72 ;
    END
  END mem_req_wdata[6]
  PIN mem_req_wdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1368.2 2042.235 1368.34 2042.72 ;
    END
  END mem_req_wdata[7]
  PIN mem_req_wdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1528.28 2042.235 1528.42 2042.72 ;
    END
  END mem_req_wdata[8]
  PIN mem_req_wdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1486.88 2042.235 1487.02 2042.72 ;
    END
  END mem_req_wdata[9]
  PIN mem_req_write
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1495.16 2042.235 1495.3 2042.72 ;
    END
  END mem_req_write
  PIN mem_slot_bank[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1365.44 2042.235 1365.58 2042.72 ;
    END
  END mem_slot_bank[0]
  PIN mem_slot_bank[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1329.56 2042.235 1329.7 2042.72 ;
    END
  END mem_slot_bank[1]
  PIN mem_slot_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1539.32 2042.235 1539.46 2042.72 ;
    END
  END mem_slot_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1417.88 0 1418.02 0.485 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1415.12 0 1415.26 0.485 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1354.4 0 1354.54 0.485 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1357.16 0 1357.3 0.485 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1359.92 0 1360.06 0.485 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1362.68 0 1362.82 0.485 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1365.44 0 1365.58 0.485 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1368.2 0 1368.34 0.485 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1370.96 0 1371.1 0.485 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1373.72 0 1373.86 0.485 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1428.92 0 1429.06 0.485 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1442.72 0 1442.86 0.485 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1409.6 0 1409.74 0.485 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1406.84 0 1406.98 0.485 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1431.68 0 1431.82 0.485 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1439.96 0 1440.1 0.485 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1420.64 0 1420.78 0.485 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1412.36 0 1412.5 0.485 ;
    END
  END scan_out[7]
  PIN sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1434.44 0 1434.58 0.485 ;
    END
  END sync
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  2327.4 554.3 2839.58 557.5 ;
        RECT  2124.2 554.3 2325.8 557.5 ;
        RECT  227.4 554.3 522.6 557.5 ;
        RECT  524.2 554.3 725.8 557.5 ;
        RECT  10.12 554.3 225.8 557.5 ;
        RECT  2848.1 2023.4 2849.7 2026.6 ;
        RECT  0 2023.4 1.6 2026.6 ;
        RECT  0 2023.4 2849.7 2026.6 ;
        RECT  2848.1 1923.4 2849.7 1926.6 ;
        RECT  0 1923.4 1.6 1926.6 ;
        RECT  0 1923.4 2849.7 1926.6 ;
        RECT  2848.1 1823.4 2849.7 1826.6 ;
        RECT  0 1823.4 1.6 1826.6 ;
        RECT  0 1823.4 2849.7 1826.6 ;
        RECT  2848.1 1723.4 2849.7 1726.6 ;
        RECT  0 1723.4 1.6 1726.6 ;
        RECT  0 1723.4 2849.7 1726.6 ;
        RECT  2848.1 1623.4 2849.7 1626.6 ;
        RECT  0 1623.4 1.6 1626.6 ;
        RECT  0 1623.4 2849.7 1626.6 ;
        RECT  2848.1 1523.4 2849.7 1526.6 ;
        RECT  0 1523.4 1.6 1526.6 ;
        RECT  0 1523.4 2849.7 1526.6 ;
        RECT  2848.1 1423.4 2849.7 1426.6 ;
        RECT  0 1423.4 1.6 1426.6 ;
        RECT  0 1423.4 2849.7 1426.6 ;
        RECT  2848.1 1323.4 2849.7 1326.6 ;
        RECT  0 1323.4 1.6 1326.6 ;
        RECT  0 1323.4 2849.7 1326.6 ;
        RECT  2848.1 1223.4 2849.7 1226.6 ;
        RECT  0 1223.4 1.6 1226.6 ;
        RECT  0 1223.4 2849.7 1226.6 ;
        RECT  2848.1 1123.4 2849.7 1126.6 ;
        RECT  0 1123.4 1.6 1126.6 ;
        RECT  0 1123.4 2849.7 1126.6 ;
        RECT  2848.1 1023.4 2849.7 1026.6 ;
        RECT  0 1023.4 1.6 1026.6 ;
        RECT  0 1023.4 2849.7 1026.6 ;
        RECT  2848.1 923.4 2849.7 926.6 ;
        RECT  0 923.4 1.6 926.6 ;
        RECT  0 923.4 2849.7 926.6 ;
        RECT  2848.1 823.4 2849.7 826.6 ;
        RECT  0 823.4 1.6 826.6 ;
        RECT  0 823.4 2849.7 826.6 ;
        RECT  2848.1 723.4 2849.7 726.6 ;
        RECT  0 723.4 1.6 726.6 ;
        RECT  0 723.4 2849.7 726.6 ;
        RECT  2848.1 623.4 2849.7 626.6 ;
        RECT  0 623.4 1.6 626.6 ;
        RECT  0 623.4 2849.7 626.6 ;
        RECT  2848.1 523.4 2849.7 526.6 ;
        RECT  0 523.4 1.6 526.6 ;
        RECT  0 523.4 2849.7 526.6 ;
        RECT  2848.1 423.4 2849.7 426.6 ;
        RECT  0 423.4 1.6 426.6 ;
        RECT  0 423.4 2849.7 426.6 ;
        RECT  2848.1 323.4 2849.7 326.6 ;
        RECT  0 323.4 1.6 326.6 ;
        RECT  0 323.4 2849.7 326.6 ;
        RECT  2848.1 223.4 2849.7 226.6 ;
        RECT  0 223.4 1.6 226.6 ;
        RECT  0 223.4 2849.7 226.6 ;
        RECT  2848.1 123.4 2849.7 126.6 ;
        RECT  0 123.4 1.6 126.6 ;
        RECT  0 123.4 2849.7 126.6 ;
        RECT  2848.1 23.4 2849.7 26.6 ;
        RECT  0 23.4 1.6 26.6 ;
        RECT  0 23.4 2849.7 26.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  2377.4 1043.9 2839.58 1047.1 ;
        RECT  177.4 1506.3 775.8 1509.5 ;
        RECT  2074.2 1043.9 2375.8 1047.1 ;
        RECT  10.12 1506.3 175.8 1509.5 ;
        RECT  2377.4 1506.3 2839.58 1509.5 ;
        RECT  10.12 1043.9 472.6 1047.1 ;
        RECT  2074.2 1506.3 2375.8 1509.5 ;
        RECT  474.2 1043.9 775.8 1047.1 ;
        RECT  2848.1 1973.4 2849.7 1976.6 ;
        RECT  0 1973.4 1.6 1976.6 ;
        RECT  0 1973.4 2849.7 1976.6 ;
        RECT  2848.1 1873.4 2849.7 1876.6 ;
        RECT  0 1873.4 1.6 1876.6 ;
        RECT  0 1873.4 2849.7 1876.6 ;
        RECT  2848.1 1773.4 2849.7 1776.6 ;
        RECT  0 1773.4 1.6 1776.6 ;
        RECT  0 1773.4 2849.7 1776.6 ;
        RECT  2848.1 1673.4 2849.7 1676.6 ;
        RECT  0 1673.4 1.6 1676.6 ;
        RECT  0 1673.4 2849.7 1676.6 ;
        RECT  2848.1 1573.4 2849.7 1576.6 ;
        RECT  0 1573.4 1.6 1576.6 ;
        RECT  0 1573.4 2849.7 1576.6 ;
        RECT  2848.1 1473.4 2849.7 1476.6 ;
        RECT  0 1473.4 1.6 1476.6 ;
        RECT  0 1473.4 2849.7 1476.6 ;
        RECT  2848.1 1373.4 2849.7 1376.6 ;
        RECT  0 1373.4 1.6 1376.6 ;
        RECT  0 1373.4 2849.7 1376.6 ;
        RECT  2848.1 1273.4 2849.7 1276.6 ;
        RECT  0 1273.4 1.6 1276.6 ;
        RECT  0 1273.4 2849.7 1276.6 ;
        RECT  2848.1 1173.4 2849.7 1176.6 ;
        RECT  0 1173.4 1.6 1176.6 ;
        RECT  0 1173.4 2849.7 1176.6 ;
        RECT  2848.1 1073.4 2849.7 1076.6 ;
        RECT  0 1073.4 1.6 1076.6 ;
        RECT  0 1073.4 2849.7 1076.6 ;
        RECT  2848.1 973.4 2849.7 976.6 ;
        RECT  0 973.4 1.6 976.6 ;
        RECT  0 973.4 2849.7 976.6 ;
        RECT  2848.1 873.4 2849.7 876.6 ;
        RECT  0 873.4 1.6 876.6 ;
        RECT  0 873.4 2849.7 876.6 ;
        RECT  2848.1 773.4 2849.7 776.6 ;
        RECT  0 773.4 1.6 776.6 ;
        RECT  0 773.4 2849.7 776.6 ;
        RECT  2848.1 673.4 2849.7 676.6 ;
        RECT  0 673.4 1.6 676.6 ;
        RECT  0 673.4 2849.7 676.6 ;
        RECT  2848.1 573.4 2849.7 576.6 ;
        RECT  0 573.4 1.6 576.6 ;
        RECT  0 573.4 2849.7 576.6 ;
        RECT  2848.1 473.4 2849.7 476.6 ;
        RECT  0 473.4 1.6 476.6 ;
        RECT  0 473.4 2849.7 476.6 ;
        RECT  2848.1 373.4 2849.7 376.6 ;
        RECT  0 373.4 1.6 376.6 ;
        RECT  0 373.4 2849.7 376.6 ;
        RECT  2848.1 273.4 2849.7 276.6 ;
        RECT  0 273.4 1.6 276.6 ;
        RECT  0 273.4 2849.7 276.6 ;
        RECT  2848.1 173.4 2849.7 176.6 ;
        RECT  0 173.4 1.6 176.6 ;
        RECT  0 173.4 2849.7 176.6 ;
        RECT  2848.1 73.4 2849.7 76.6 ;
        RECT  0 73.4 1.6 76.6 ;
        RECT  0 73.4 2849.7 76.6 ;
    END
  END VSS
  OBS
    LAYER nwell ;
     RECT  0 0 2849.7 2042.72 ;
    LAYER pwell ;
     RECT  0 0 2849.7 2042.72 ;
    LAYER li1 ;
     RECT  0 0 2849.7 2042.72 ;
    LAYER met1 ;
     RECT  0 0 2849.7 2042.72 ;
    LAYER met2 ;
     RECT  0 0 2849.7 2042.72 ;
    LAYER met3 ;
     RECT  0 0 2849.7 2042.72 ;
    LAYER met4 ;
     RECT  0 0 2849.7 2042.72 ;
    LAYER met5 ;
     RECT  0 0 2849.7 2042.72 ;
  END
END tdi
END LIBRARY
