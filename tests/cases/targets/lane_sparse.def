# ============================================================================
# lane_sparse.def : lane placement far below the utilization band
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_sparse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 4860 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 200 BY 1 STEP 54 0 ;

COMPONENTS 52 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- tap_3 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
- tap_4 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
- tap_5 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
- tap_6 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
- tap_7 TAPCELL_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
- tap_8 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
- tap_9 TAPCELL_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- inverter_0 INVx2_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
- inverter_1 INVx2_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- inverter_2 INVx2_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
- inverter_3 INVx2_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
- inverter_4 INVx2_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
- inverter_5 INVx2_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
- inverter_6 INVx2_ASAP7_75t_R + PLACED ( 4860 1350 ) FS ;
- inverter_7 INVx2_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
- inverter_8 INVx2_ASAP7_75t_R + PLACED ( 5940 1350 ) FS ;
- inverter_9 INVx2_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
- decap_0 DECAPx10_ASAP7_75t_R + PLACED ( 1188 1620 ) N ;
- decap_1 DECAPx10_ASAP7_75t_R + PLACED ( 2376 1620 ) N ;
- decap_2 DECAPx10_ASAP7_75t_R + PLACED ( 3564 1620 ) N ;
- decap_3 DECAPx10_ASAP7_75t_R + PLACED ( 4752 1620 ) N ;
- decap_4 DECAPx10_ASAP7_75t_R + PLACED ( 5940 1620 ) N ;
- decap_5 DECAPx10_ASAP7_75t_R + PLACED ( 7128 1620 ) N ;
- decap_6 DECAPx10_ASAP7_75t_R + PLACED ( 8316 1620 ) N ;
- decap_7 DECAPx10_ASAP7_75t_R + PLACED ( 9504 1620 ) N ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 1188 1890 ) FS ;
- fill_1 FILLER_ASAP7_75t_R + PLACED ( 1296 1890 ) FS ;
- fill_2 FILLER_ASAP7_75t_R + PLACED ( 1404 1890 ) FS ;
- fill_3 FILLER_ASAP7_75t_R + PLACED ( 1512 1890 ) FS ;
- fill_4 FILLER_ASAP7_75t_R + PLACED ( 1620 1890 ) FS ;
- fill_5 FILLER_ASAP7_75t_R + PLACED ( 1728 1890 ) FS ;
- fill_6 FILLER_ASAP7_75t_R + PLACED ( 1836 1890 ) FS ;
- fill_7 FILLER_ASAP7_75t_R + PLACED ( 1944 1890 ) FS ;
- fill_8 FILLER_ASAP7_75t_R + PLACED ( 2052 1890 ) FS ;
- fill_9 FILLER_ASAP7_75t_R + PLACED ( 2160 1890 ) FS ;
- fill_10 FILLER_ASAP7_75t_R + PLACED ( 2268 1890 ) FS ;
- fill_11 FILLER_ASAP7_75t_R + PLACED ( 2376 1890 ) FS ;
- fill_12 FILLER_ASAP7_75t_R + PLACED ( 2484 1890 ) FS ;
- fill_13 FILLER_ASAP7_75t_R + PLACED ( 2592 1890 ) FS ;
- fill_14 FILLER_ASAP7_75t_R + PLACED ( 2700 1890 ) FS ;
- fill_15 FILLER_ASAP7_75t_R + PLACED ( 2808 1890 ) FS ;
- fill_16 FILLER_ASAP7_75t_R + PLACED ( 2916 1890 ) FS ;
- fill_17 FILLER_ASAP7_75t_R + PLACED ( 3024 1890 ) FS ;
- fill_18 FILLER_ASAP7_75t_R + PLACED ( 3132 1890 ) FS ;
- fill_19 FILLER_ASAP7_75t_R + PLACED ( 3240 1890 ) FS ;
END COMPONENTS

END DESIGN
