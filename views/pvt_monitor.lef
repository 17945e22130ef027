# PVT monitor black-box view

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pvt_monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pvt_monitor 0 0 ;
  SIZE 428.00 BY 428.00 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 193.10 1.00 193.30 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 194.78 1.00 194.98 ;
    END
  END rst_n
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 196.46 1.00 196.66 ;
    END
  END start
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 198.14 1.00 198.34 ;
    END
  END valid
  PIN temp_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 199.82 1.00 200.02 ;
    END
  END temp_code[0]
  PIN temp_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 201.50 1.00 201.70 ;
    END
  END temp_code[1]
  PIN temp_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 203.18 1.00 203.38 ;
    END
  END temp_code[2]
  PIN temp_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 204.86 1.00 205.06 ;
    END
  END temp_code[3]
  PIN temp_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 206.54 1.00 206.74 ;
    END
  END temp_code[4]
  PIN temp_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 208.22 1.00 208.42 ;
    END
  END temp_code[5]
  PIN temp_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 209.90 1.00 210.10 ;
    END
  END temp_code[6]
  PIN temp_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 211.58 1.00 211.78 ;
    END
  END temp_code[7]
  PIN temp_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 213.26 1.00 213.46 ;
    END
  END temp_code[8]
  PIN temp_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 214.94 1.00 215.14 ;
    END
  END temp_code[9]
  PIN proc_code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 216.62 1.00 216.82 ;
    END
  END proc_code[0]
  PIN proc_code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 218.30 1.00 218.50 ;
    END
  END proc_code[1]
  PIN proc_code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 219.98 1.00 220.18 ;
    END
  END proc_code[2]
  PIN proc_code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 221.66 1.00 221.86 ;
    END
  END proc_code[3]
  PIN proc_code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 223.34 1.00 223.54 ;
    END
  END proc_code[4]
  PIN proc_code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 225.02 1.00 225.22 ;
    END
  END proc_code[5]
  PIN proc_code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 226.70 1.00 226.90 ;
    END
  END proc_code[6]
  PIN proc_code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 228.38 1.00 228.58 ;
    END
  END proc_code[7]
  PIN proc_code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 230.06 1.00 230.26 ;
    END
  END proc_code[8]
  PIN proc_code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 0.00 231.74 1.00 231.94 ;
    END
  END proc_code[9]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 40.00 10.00 50.00 418.00 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 145.00 10.00 155.00 418.00 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 250.00 10.00 260.00 418.00 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 355.00 10.00 365.00 418.00 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 92.00 10.00 102.00 418.00 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 197.00 10.00 207.00 418.00 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 302.00 10.00 312.00 418.00 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 386.00 10.00 396.00 418.00 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0.00 0.00 428.00 428.00 ;
    LAYER Via1 ;
      RECT 0.00 0.00 428.00 428.00 ;
    LAYER Metal2 ;
      RECT 0.00 0.00 428.00 428.00 ;
    LAYER Via2 ;
      RECT 0.00 0.00 428.00 428.00 ;
    LAYER Metal3 ;
      RECT 1.40 0.00 428.00 428.00 ;
      RECT 0.00 0.00 1.40 192.60 ;
      RECT 0.00 232.44 1.40 428.00 ;
    LAYER Via3 ;
      RECT 0.00 0.00 428.00 428.00 ;
    LAYER Metal4 ;
      RECT 0.00 0.00 428.00 428.00 ;
    LAYER Via4 ;
      RECT 0.00 0.00 428.00 428.00 ;
    LAYER Metal5 ;
      RECT 0.00 0.00 428.00 428.00 ;
  END
END pvt_monitor

END LIBRARY
