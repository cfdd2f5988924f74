# Written by make handoff: abstract of dedispersion_slice from the final layout
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dedispersion_slice
  FOREIGN dedispersion_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 249.48 BY 126.9 ;
  SITE asap7sc7p5t ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  124.752 0 124.776 0.084 ;
    END
  END clk_core
  PIN clk_ring
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  143.184 126.816 143.208 126.9 ;
    END
  END clk_ring
  PIN clk_scan
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  154.704 126.816 154.728 126.9 ;
    END
  END clk_scan
  PIN clk_smp
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 56.256 0.084 56.28 ;
    END
  END clk_smp
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 34.944 249.48 34.968 ;
    END
  END out_data[0]
  PIN out_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 92.544 249.48 92.568 ;
    END
  END out_data[100]
  PIN out_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 93.12 249.48 93.144 ;
    END
  END out_data[101]
  PIN out_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 93.696 249.48 93.72 ;
    END
  END out_data[102]
  PIN out_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 94.272 249.48 94.296 ;
    END
  END out_data[103]
  PIN out_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 94.848 249.48 94.872 ;
    END
  END out_data[104]
  PIN out_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 95.424 249.48 95.448 ;
    END
  END out_data[105]
  PIN out_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 96 249.48 96.024 ;
    END
  END out_data[106]
  PIN out_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 96.576 249.48 96.6 ;
    END
  END out_data[107]
  PIN out_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 97.152 249.48 97.176 ;
    END
  END out_data[108]
  PIN out_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 97.728 249.48 97.752 ;
    END
  END out_data[109]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 40.704 249.48 40.728 ;
    END
  END out_data[10]
  PIN out_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 98.304 249.48 98.328 ;
    END
  END out_data[110]
  PIN out_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 98.88 249.48 98.904 ;
    END
  END out_data[111]
  PIN out_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 99.456 249.48 99.48 ;
    END
  END out_data[112]
  PIN out_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 100.032 249.48 100.056 ;
    END
  END out_data[113]
  PIN out_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 100.608 249.48 100.632 ;
    END
  END out_data[114]
  PIN out_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 101.184 249.48 101.208 ;
    END
  END out_data[115]
  PIN out_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 101.76 249.48 101.784 ;
    END
  END out_data[116]
  PIN out_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 102.336 249.48 102.36 ;
    END
  END out_data[117]
  PIN out_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 102.912 249.48 102.936 ;
    END
  END out_data[118]
  PIN out_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 103.488 249.48 103.512 ;
    END
  END out_data[119]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 41.28 249.48 41.304 ;
    END
  END out_data[11]
  PIN out_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 104.064 249.48 104.088 ;
    END
  END out_data[120]
  PIN out_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 104.64 249.48 104.664 ;
    END
  END out_data[121]
  PIN out_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 105.216 249.48 105.24 ;
    END
  END out_data[122]
  PIN out_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 105.792 249.48 105.816 ;
    END
  END out_data[123]
  PIN out_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 106.368 249.48 106.392 ;
    END
  END out_data[124]
  PIN out_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 106.944 249.48 106.968 ;
    END
  END out_data[125]
  PIN out_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 107.52 249.48 107.544 ;
    END
  END out_data[126]
  PIN out_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 108.096 249.48 108.12 ;
    END
  END out_data[127]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 41.856 249.48 41.88 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 42.432 249.48 42.456 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 43.008 249.48 43.032 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 43.584 249.48 43.608 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 44.16 249.48 44.184 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 44.736 249.48 44.76 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 45.312 249.48 45.336 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 45.888 249.48 45.912 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 35.52 249.48 35.544 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 46.464 249.48 46.488 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 47.04 249.48 47.064 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 47.616 249.48 47.64 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 48.192 249.48 48.216 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 48.768 249.48 48.792 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 49.344 249.48 49.368 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 49.92 249.48 49.944 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 50.496 249.48 50.52 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 51.072 249.48 51.096 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 51.648 249.48 51.672 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 36.096 249.48 36.12 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 52.224 249.48 52.248 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 52.8 249.48 52.824 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 53.376 249.48 53.4 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 53.952 249.48 53.976 ;
    END
  END out_data[33]
  PIN out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 54.528 249.48 54.552 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 55.104 249.48 55.128 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 55.68 249.48 55.704 ;
    END
  END out_data[36]
  PIN out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 56.256 249.48 56.28 ;
    END
  END out_data[37]
  PIN out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 56.832 249.48 56.856 ;
    END
  END out_data[38]
  PIN out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 57.408 249.48 57.432 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 36.672 249.48 36.696 ;
    END
  END out_data[3]
  PIN out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 57.984 249.48 58.008 ;
    END
  END out_data[40]
  PIN out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 58.56 249.48 58.584 ;
    END
  END out_data[41]
  PIN out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 59.136 249.48 59.16 ;
    END
  END out_data[42]
  PIN out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 59.712 249.48 59.736 ;
    END
  END out_data[43]
  PIN out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 60.288 249.48 60.312 ;
    END
  END out_data[44]
  PIN out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 60.864 249.48 60.888 ;
    END
  END out_data[45]
  PIN out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 61.44 249.48 61.464 ;
    END
  END out_data[46]
  PIN out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 62.016 249.48 62.04 ;
    END
  END out_data[47]
  PIN out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 62.592 249.48 62.616 ;
    END
  END out_data[48]
  PIN out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 63.168 249.48 63.192 ;
    END
  END out_data[49]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 37.248 249.48 37.272 ;
    END
  END out_data[4]
  PIN out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 63.744 249.48 63.768 ;
    END
  END out_data[50]
  PIN out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 64.32 249.48 64.344 ;
    END
  END out_data[51]
  PIN out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 64.896 249.48 64.92 ;
    END
  END out_data[52]
  PIN out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 65.472 249.48 65.496 ;
    END
  END out_data[53]
  PIN out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 66.048 249.48 66.072 ;
    END
  END out_data[54]
  PIN out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 66.624 249.48 66.648 ;
    END
  END out_data[55]
  PIN out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 67.2 249.48 67.224 ;
    END
  END out_data[56]
  PIN out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 67.776 249.48 67.8 ;
    END
  END out_data[57]
  PIN out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 68.352 249.48 68.376 ;
    END
  END out_data[58]
  PIN out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 68.928 249.48 68.952 ;
    END
  END out_data[59]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 37.824 249.48 37.848 ;
    END
  END out_data[5]
  PIN out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 69.504 249.48 69.528 ;
    END
  END out_data[60]
  PIN out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 70.08 249.48 70.104 ;
    END
  END out_data[61]
  PIN out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 70.656 249.48 70.68 ;
    END
  END out_data[62]
  PIN out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 71.232 249.48 71.256 ;
    END
  END out_data[63]
  PIN out_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 71.808 249.48 71.832 ;
    END
  END out_data[64]
  PIN out_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 72.384 249.48 72.408 ;
    END
  END out_data[65]
  PIN out_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 72.96 249.48 72.984 ;
    END
  END out_data[66]
  PIN out_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 73.536 249.48 73.56 ;
    END
  END out_data[67]
  PIN out_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 74.112 249.48 74.136 ;
    END
  END out_data[68]
  PIN out_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 74.688 249.48 74.712 ;
    END
  END out_data[69]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 38.4 249.48 38.424 ;
    END
  END out_data[6]
  PIN out_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 75.264 249.48 75.288 ;
    END
  END out_data[70]
  PIN out_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 75.84 249.48 75.864 ;
    END
  END out_data[71]
  PIN out_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 76.416 249.48 76.44 ;
    END
  END out_data[72]
  PIN out_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 76.992 249.48 77.016 ;
    END
  END out_data[73]
  PIN out_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 77.568 249.48 77.592 ;
    END
  END out_data[74]
  PIN out_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 78.144 249.48 78.168 ;
    END
  END out_data[75]
  PIN out_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 78.72 249.48 78.744 ;
    END
  END out_data[76]
  PIN out_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 79.296 249.48 79.32 ;
    END
  END out_data[77]
  PIN out_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 79.872 249.48 79.896 ;
    END
  END out_data[78]
  PIN out_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 80.448 249.48 80.472 ;
    END
  END out_data[79]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 38.976 249.48 39 ;
    END
  END out_data[7]
  PIN out_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 81.024 249.48 81.048 ;
    END
  END out_data[80]
  PIN out_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 81.6 249.48 81.624 ;
    END
  END out_data[81]
  PIN out_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 82.176 249.48 82.2 ;
    END
  END out_data[82]
  PIN out_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 82.752 249.48 82.776 ;
    END
  END out_data[83]
  PIN out_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 83.328 249.48 83.352 ;
    END
  END out_data[84]
  PIN out_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 83.904 249.48 83.928 ;
    END
  END out_data[85]
  PIN out_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 84.48 249.48 84.504 ;
    END
  END out_data[86]
  PIN out_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 85.056 249.48 85.08 ;
    END
  END out_data[87]
  PIN out_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 85.632 249.48 85.656 ;
    END
  END out_data[88]
  PIN out_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 86.208 249.48 86.232 ;
    END
  END out_data[89]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 39.552 249.48 39.576 ;
    END
  END out_data[8]
  PIN out_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 86.784 249.48 86.808 ;
    END
  END out_data[90]
  PIN out_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 87.36 249.48 87.384 ;
    END
  END out_data[91]
  PIN out_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 87.936 249.48 87.96 ;
    END
  END out_data[92]
  PIN out_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 88.512 249.48 88.536 ;
    END
  END out_data[93]
  PIN out_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 89.088 249.48 89.112 ;
    END
  END out_data[94]
  PIN out_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 89.664 249.48 89.688 ;
    END
  END out_data[95]
  PIN out_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 90.24 249.48 90.264 ;
    END
  END out_data[96]
  PIN out_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 90.816 249.48 90.84 ;
    END
  END out_data[97]
  PIN out_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 91.392 249.48 91.416 ;
    END
  END out_data[98]
  PIN out_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 91.968 249.48 91.992 ;
    END
  END out_data[99]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 40.128 249.48 40.152 ;
    END
  END out_data[9]
  PIN out_frame[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 21.12 249.48 21.144 ;
    END
  END out_frame[0]
  PIN out_frame[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 26.88 249.48 26.904 ;
    END
  END out_frame[10]
  PIN out_frame[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 27.456 249.48 27.48 ;
    END
  END out_frame[11]
  PIN out_frame[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 28.032 249.48 28.056 ;
    END
  END out_frame[12]
  PIN out_frame[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 28.608 249.48 28.632 ;
    END
  END out_frame[13]
  PIN out_frame[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 29.184 249.48 29.208 ;
    END
  END out_frame[14]
  PIN out_frame[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 29.76 249.48 29.784 ;
    END
  END out_frame[15]
  PIN out_frame[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 21.696 249.48 21.72 ;
    END
  END out_frame[1]
  PIN out_frame[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 22.272 249.48 22.296 ;
    END
  END out_frame[2]
  PIN out_frame[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 22.848 249.48 22.872 ;
    END
  END out_frame[3]
  PIN out_frame[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 23.424 249.48 23.448 ;
    END
  END out_frame[4]
  PIN out_frame[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 24 249.48 24.024 ;
    END
  END out_frame[5]
  PIN out_frame[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 24.576 249.48 24.6 ;
    END
  END out_frame[6]
  PIN out_frame[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 25.152 249.48 25.176 ;
    END
  END out_frame[7]
  PIN out_frame[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 25.728 249.48 25.752 ;
    END
  END out_frame[8]
  PIN out_frame[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 26.304 249.48 26.328 ;
    END
  END out_frame[9]
  PIN out_offset[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 30.336 249.48 30.36 ;
    END
  END out_offset[0]
  PIN out_offset[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 30.912 249.48 30.936 ;
    END
  END out_offset[1]
  PIN out_offset[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 31.488 249.48 31.512 ;
    END
  END out_offset[2]
  PIN out_offset[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 32.064 249.48 32.088 ;
    END
  END out_offset[3]
  PIN out_offset[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 32.64 249.48 32.664 ;
    END
  END out_offset[4]
  PIN out_offset[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 33.216 249.48 33.24 ;
    END
  END out_offset[5]
  PIN out_offset[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 33.792 249.48 33.816 ;
    END
  END out_offset[6]
  PIN out_offset[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 34.368 249.48 34.392 ;
    END
  END out_offset[7]
  PIN out_subband[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 19.392 249.48 19.416 ;
    END
  END out_subband[0]
  PIN out_subband[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 19.968 249.48 19.992 ;
    END
  END out_subband[1]
  PIN out_subband[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 20.544 249.48 20.568 ;
    END
  END out_subband[2]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  249.396 18.816 249.48 18.84 ;
    END
  END out_valid
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.912 126.816 144.936 126.9 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.488 126.816 145.512 126.9 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.064 126.816 146.088 126.9 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.64 126.816 146.664 126.9 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.216 126.816 147.24 126.9 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.792 126.816 147.816 126.9 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.368 126.816 148.392 126.9 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.944 126.816 148.968 126.9 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.336 126.816 144.36 126.9 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.096 126.816 150.12 126.9 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.672 126.816 150.696 126.9 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.248 126.816 151.272 126.9 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.824 126.816 151.848 126.9 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.4 126.816 152.424 126.9 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.976 126.816 153 126.9 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.552 126.816 153.576 126.9 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.128 126.816 154.152 126.9 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.52 126.816 149.544 126.9 ;
    END
  END ring_out_valid
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.176 0 124.2 0.084 ;
    END
  END rst_core_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.76 126.816 143.784 126.9 ;
    END
  END rst_ring_n
  PIN rst_smp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.68 0.084 55.704 ;
    END
  END rst_smp_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.856 126.816 155.88 126.9 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.432 126.816 156.456 126.9 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.008 126.816 157.032 126.9 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.584 126.816 157.608 126.9 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.16 126.816 158.184 126.9 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.736 126.816 158.76 126.9 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.312 126.816 159.336 126.9 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.888 126.816 159.912 126.9 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.464 126.816 160.488 126.9 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.28 126.816 155.304 126.9 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.04 126.816 161.064 126.9 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.616 126.816 161.64 126.9 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.192 126.816 162.216 126.9 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.768 126.816 162.792 126.9 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.344 126.816 163.368 126.9 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.92 126.816 163.944 126.9 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.496 126.816 164.52 126.9 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.072 126.816 165.096 126.9 ;
    END
  END scan_out[7]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.984 0.084 58.008 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.744 0.084 63.768 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.32 0.084 64.344 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.896 0.084 64.92 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.472 0.084 65.496 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.048 0.084 66.072 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.624 0.084 66.648 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.2 0.084 67.224 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.776 0.084 67.8 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.352 0.084 68.376 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.928 0.084 68.952 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.56 0.084 58.584 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.504 0.084 69.528 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.08 0.084 70.104 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.656 0.084 70.68 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.232 0.084 71.256 ;
    END
  END smp_data[23]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.136 0.084 59.16 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.712 0.084 59.736 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.288 0.084 60.312 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.864 0.084 60.888 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.44 0.084 61.464 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.016 0.084 62.04 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.592 0.084 62.616 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.168 0.084 63.192 ;
    END
  END smp_data[9]
  PIN smp_sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.832 0.084 56.856 ;
    END
  END smp_sync
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.408 0.084 57.432 ;
    END
  END smp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  246.26 2.151 248.26 124.749 ;
        RECT  233.76 2.151 235.76 124.749 ;
        RECT  221.26 2.151 223.26 124.749 ;
        RECT  208.76 2.151 210.76 124.749 ;
        RECT  196.26 2.151 198.26 124.749 ;
        RECT  183.76 2.151 185.76 124.749 ;
        RECT  171.26 2.151 173.26 124.749 ;
        RECT  158.76 2.151 160.76 124.749 ;
        RECT  146.26 2.151 148.26 124.749 ;
        RECT  133.76 2.151 135.76 124.749 ;
        RECT  121.26 2.151 123.26 124.749 ;
        RECT  108.76 2.151 110.76 124.749 ;
        RECT  96.26 2.151 98.26 124.749 ;
        RECT  83.76 2.151 85.76 124.749 ;
        RECT  71.26 2.151 73.26 124.749 ;
        RECT  58.76 2.151 60.76 124.749 ;
        RECT  46.26 2.151 48.26 124.749 ;
        RECT  33.76 2.151 35.76 124.749 ;
        RECT  21.26 2.151 23.26 124.749 ;
        RECT  8.76 2.151 10.76 124.749 ;
    END
    PORT
      LAYER M8 ;
        RECT  4.976 121.26 248.26 123.26 ;
        RECT  4.976 108.76 248.26 110.76 ;
        RECT  4.976 96.26 248.26 98.26 ;
        RECT  4.976 83.76 248.26 85.76 ;
        RECT  4.976 71.26 248.26 73.26 ;
        RECT  4.976 58.76 248.26 60.76 ;
        RECT  4.976 46.26 248.26 48.26 ;
        RECT  4.976 33.76 248.26 35.76 ;
        RECT  4.976 21.26 248.26 23.26 ;
        RECT  4.976 8.76 248.26 10.76 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  242.66 2.151 244.66 124.749 ;
        RECT  230.16 2.151 232.16 124.749 ;
        RECT  217.66 2.151 219.66 124.749 ;
        RECT  205.16 2.151 207.16 124.749 ;
        RECT  192.66 2.151 194.66 124.749 ;
        RECT  180.16 2.151 182.16 124.749 ;
        RECT  167.66 2.151 169.66 124.749 ;
        RECT  155.16 2.151 157.16 124.749 ;
        RECT  142.66 2.151 144.66 124.749 ;
        RECT  130.16 2.151 132.16 124.749 ;
        RECT  117.66 2.151 119.66 124.749 ;
        RECT  105.16 2.151 107.16 124.749 ;
        RECT  92.66 2.151 94.66 124.749 ;
        RECT  80.16 2.151 82.16 124.749 ;
        RECT  67.66 2.151 69.66 124.749 ;
        RECT  55.16 2.151 57.16 124.749 ;
        RECT  42.66 2.151 44.66 124.749 ;
        RECT  30.16 2.151 32.16 124.749 ;
        RECT  17.66 2.151 19.66 124.749 ;
        RECT  5.16 2.151 7.16 124.749 ;
    END
    PORT
      LAYER M8 ;
        RECT  3.888 117.66 244.66 119.66 ;
        RECT  3.888 105.16 244.66 107.16 ;
        RECT  3.888 92.66 244.66 94.66 ;
        RECT  3.888 80.16 244.66 82.16 ;
        RECT  3.888 67.66 244.66 69.66 ;
        RECT  3.888 55.16 244.66 57.16 ;
        RECT  3.888 42.66 244.66 44.66 ;
        RECT  3.888 30.16 244.66 32.16 ;
        RECT  3.888 17.66 244.66 19.66 ;
        RECT  3.888 5.16 244.66 7.16 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 249.48 126.9 ;
    LAYER LVTP ;
     RECT  0 0 249.48 126.9 ;
    LAYER RVTN ;
     RECT  0 0 249.48 126.9 ;
    LAYER RVTP ;
     RECT  0 0 249.48 126.9 ;
    LAYER SLVTN ;
     RECT  0 0 249.48 126.9 ;
    LAYER SLVTP ;
     RECT  0 0 249.48 126.9 ;
    LAYER M1 ;
     RECT  0 0 249.48 126.9 ;
    LAYER M2 ;
     RECT  0 0 249.48 126.9 ;
    LAYER M3 ;
     RECT  0 0 249.48 126.9 ;
    LAYER M4 ;
     RECT  0 0 249.48 126.9 ;
    LAYER M5 ;
     RECT  0 0 249.48 126.9 ;
    LAYER M6 ;
     RECT  0 0 249.48 126.9 ;
    LAYER M7 ;
     RECT  0 0 249.48 126.9 ;
  END
END dedispersion_slice
END LIBRARY
