VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 520000 171360 ) ;
ROW ROW_0 CoreSite 436800 10080 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 436800 13860 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 436800 17640 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 436800 21420 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 436800 25200 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 436800 28980 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 436800 32760 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 436800 36540 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 436800 40320 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 436800 44100 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 436800 47880 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 436800 51660 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 436800 55440 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 436800 59220 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 436800 63000 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 436800 66780 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 436800 70560 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 436800 74340 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 436800 78120 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 436800 81900 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 436800 85680 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 436800 89460 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 436800 93240 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 436800 97020 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 436800 100800 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 436800 104580 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 436800 108360 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 436800 112140 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 436800 115920 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 436800 119700 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 436800 123480 N DO 152 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 436800 127260 FS DO 152 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 131040 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 134820 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 138600 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 142380 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 146160 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 149940 FS DO 1041 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 153720 N DO 1041 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 157500 FS DO 1041 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - memory RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10080 10080 ) N ;
    - flop_0 sg13g2_dfrbp_1 + PLACED ( 10080 131040 ) N ;
    - flop_1 sg13g2_dfrbp_1 + PLACED ( 24000 131040 ) N ;
    - flop_2 sg13g2_dfrbp_1 + PLACED ( 10080 134820 ) FS ;
    - flop_3 sg13g2_dfrbp_1
      + PLACED ( 24000 134820 ) FS ;
    - inverter_0 sg13g2_inv_1 + PLACED ( 436800 10080 ) N ;
    - inverter_1 sg13g2_inv_1 + PLACED ( 438240 10080 ) N ;
    - inverter_2 sg13g2_inv_1 + PLACED ( 439680 10080 ) N ;
    - inverter_3 sg13g2_inv_1 + PLACED ( 436800 13860 ) FS ;
    - inverter_4 sg13g2_inv_1 + PLACED ( 438240 13860 ) FS ;
    - inverter_5 sg13g2_inv_1 + PLACED ( 439680 13860 ) FS ;
    - filler_0 sg13g2_fill_1 + PLACED ( 441120 10080 ) N ;
    - filler_1 sg13g2_fill_1 + PLACED ( 441120 13860 ) FS ;
    - filler_2 sg13g2_fill_1 + PLACED ( 37920 131040 ) N ;
END COMPONENTS
END DESIGN
