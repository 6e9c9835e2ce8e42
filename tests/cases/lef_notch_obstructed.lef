# check_lef.py test input: tvu block view with an M3 obstruction reaching into the notch
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tvu
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 256.932 BY 160.650 ;
  PIN obs_valid
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 89.000 154.170 89.072 ; END
  END obs_valid
  PIN obs_ready
    DIRECTION OUTPUT ;
    PORT LAYER M4 ; RECT 153.900 90.400 154.170 90.472 ; END
  END obs_ready
  PIN obs_data[0]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 91.800 154.170 91.872 ; END
  END obs_data[0]
  PIN obs_data[1]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 93.200 154.170 93.272 ; END
  END obs_data[1]
  PIN obs_data[2]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 94.600 154.170 94.672 ; END
  END obs_data[2]
  PIN obs_data[3]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 96.000 154.170 96.072 ; END
  END obs_data[3]
  PIN obs_data[4]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 97.400 154.170 97.472 ; END
  END obs_data[4]
  PIN obs_data[5]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 98.800 154.170 98.872 ; END
  END obs_data[5]
  PIN obs_data[6]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 100.200 154.170 100.272 ; END
  END obs_data[6]
  PIN obs_data[7]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 101.600 154.170 101.672 ; END
  END obs_data[7]
  PIN obs_data[8]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 103.000 154.170 103.072 ; END
  END obs_data[8]
  PIN obs_data[9]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 104.400 154.170 104.472 ; END
  END obs_data[9]
  PIN obs_data[10]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 105.800 154.170 105.872 ; END
  END obs_data[10]
  PIN obs_data[11]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 107.200 154.170 107.272 ; END
  END obs_data[11]
  PIN obs_data[12]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 108.600 154.170 108.672 ; END
  END obs_data[12]
  PIN obs_data[13]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 110.000 154.170 110.072 ; END
  END obs_data[13]
  PIN obs_data[14]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 111.400 154.170 111.472 ; END
  END obs_data[14]
  PIN obs_data[15]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 112.800 154.170 112.872 ; END
  END obs_data[15]
  PIN obs_data[16]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 114.200 154.170 114.272 ; END
  END obs_data[16]
  PIN obs_data[17]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 115.600 154.170 115.672 ; END
  END obs_data[17]
  PIN obs_data[18]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 117.000 154.170 117.072 ; END
  END obs_data[18]
  PIN obs_data[19]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 118.400 154.170 118.472 ; END
  END obs_data[19]
  PIN obs_data[20]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 119.800 154.170 119.872 ; END
  END obs_data[20]
  PIN obs_data[21]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 121.200 154.170 121.272 ; END
  END obs_data[21]
  PIN obs_data[22]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 122.600 154.170 122.672 ; END
  END obs_data[22]
  PIN obs_data[23]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 124.000 154.170 124.072 ; END
  END obs_data[23]
  PIN obs_data[24]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 125.400 154.170 125.472 ; END
  END obs_data[24]
  PIN obs_data[25]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 126.800 154.170 126.872 ; END
  END obs_data[25]
  PIN obs_data[26]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 128.200 154.170 128.272 ; END
  END obs_data[26]
  PIN obs_data[27]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 129.600 154.170 129.672 ; END
  END obs_data[27]
  PIN obs_data[28]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 131.000 154.170 131.072 ; END
  END obs_data[28]
  PIN obs_data[29]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 132.400 154.170 132.472 ; END
  END obs_data[29]
  PIN obs_data[30]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 133.800 154.170 133.872 ; END
  END obs_data[30]
  PIN obs_data[31]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 135.200 154.170 135.272 ; END
  END obs_data[31]
  PIN obs_data[32]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 136.600 154.170 136.672 ; END
  END obs_data[32]
  PIN obs_data[33]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 138.000 154.170 138.072 ; END
  END obs_data[33]
  PIN obs_data[34]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 139.400 154.170 139.472 ; END
  END obs_data[34]
  PIN obs_data[35]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 140.800 154.170 140.872 ; END
  END obs_data[35]
  PIN obs_data[36]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 142.200 154.170 142.272 ; END
  END obs_data[36]
  PIN obs_data[37]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 143.600 154.170 143.672 ; END
  END obs_data[37]
  PIN obs_data[38]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 145.000 154.170 145.072 ; END
  END obs_data[38]
  PIN obs_data[39]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 146.400 154.170 146.472 ; END
  END obs_data[39]
  PIN obs_data[40]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 147.800 154.170 147.872 ; END
  END obs_data[40]
  PIN obs_data[41]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 149.200 154.170 149.272 ; END
  END obs_data[41]
  PIN obs_data[42]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 150.600 154.170 150.672 ; END
  END obs_data[42]
  PIN obs_data[43]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 152.000 154.170 152.072 ; END
  END obs_data[43]
  PIN obs_data[44]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 153.400 154.170 153.472 ; END
  END obs_data[44]
  PIN obs_data[45]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 154.800 154.170 154.872 ; END
  END obs_data[45]
  PIN obs_data[46]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 156.200 154.170 156.272 ; END
  END obs_data[46]
  PIN obs_data[47]
    DIRECTION INPUT ;
    PORT LAYER M4 ; RECT 153.900 157.600 154.170 157.672 ; END
  END obs_data[47]
  OBS
    LAYER OVERLAP ;
      RECT 0.000 0.000 256.932 88.290 ;
      RECT 0.000 88.290 154.170 160.650 ;
    LAYER M1 ;
      RECT 0.000 0.000 256.932 88.290 ;
      RECT 0.000 88.290 154.170 160.650 ;
    LAYER M2 ;
      RECT 0.000 0.000 256.932 88.290 ;
      RECT 0.000 88.290 154.170 160.650 ;
    LAYER M3 ;
      RECT 0.000 0.000 256.932 88.290 ;
      RECT 0.000 88.290 160.000 160.650 ;
  END
END tvu

END LIBRARY
