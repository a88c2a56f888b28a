VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1890 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 2160 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 2430 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2700 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2970 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 3240 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 3510 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3780 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 4050 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 4320 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4590 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4860 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 5130 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 5400 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5670 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5940 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 6210 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 6480 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6750 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 7020 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 7290 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7560 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7830 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 8100 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 8370 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8640 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8910 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 9180 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 9450 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9720 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9990 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 10260 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 10530 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) N ;
    - i1 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - i2 BUFx2_ASAP7_75t_SL + UNPLACED ;
    - i3\[0\] INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - fill FILLER_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
