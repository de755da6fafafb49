VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fec_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;

ROW row_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 540 1080 N DO 80 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 540 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 540 1620 N DO 80 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 540 1890 FS DO 80 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 540 2160 N DO 80 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 540 2430 FS DO 80 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 540 2700 N DO 80 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 540 2970 FS DO 80 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 540 3240 N DO 80 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 540 3510 FS DO 80 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 540 3780 N DO 80 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 540 4050 FS DO 80 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 540 4320 N DO 80 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 540 4590 FS DO 80 BY 1 STEP 54 0 ;

REGIONS 5 ;
  - south ( 1080 540 ) ( 4860 1080 ) + TYPE FENCE ;
  - slot0 ( 1080 1350 ) ( 4860 1890 ) + TYPE FENCE ;
  - control ( 1080 2160 ) ( 4860 2700 ) + TYPE FENCE ;
  - slot1 ( 1080 2970 ) ( 4860 3510 ) + TYPE FENCE ;
  - pass ( 540 540 ) ( 810 4860 ) + TYPE FENCE ;
END REGIONS

COMPONENTS 4 ;
  - u_rvt BUFx2_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
  - u_buf BUFx2_ASAP7_75t_SL + PLACED ( 1620 1350 ) FS ;
  - u_scan SDFHx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
  - u_plain DFFHQNx1_ASAP7_75t_SL + PLACED ( 2160 2970 ) FS ;
END COMPONENTS

PINS 13 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 1080 0 ) N ;
  - tx_clk + NET tx_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 1350 0 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 1620 0 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 1890 0 ) N ;
  - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2160 0 ) N ;
  - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2430 0 ) N ;
  - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2700 0 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 2970 0 ) N ;
  - scan_out[1] + NET scan_in[1] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 3240 0 ) N ;
  - scan_out[2] + NET scan_in[2] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 3510 0 ) N ;
  - scan_out[3] + NET scan_in[3] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 3780 0 ) N ;
  - tx_scan_in + NET tx_scan_in + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 4050 0 ) N ;
  - tx_scan_out + NET tx_scan_in + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 4320 0 ) N ;
END PINS

SPECIALNETS 2 ;
  - VDD + ROUTED M1 72 + SHAPE FOLLOWPIN ( 540 810 ) ( 4860 810 )
    + USE POWER ;
  - VSS + ROUTED M1 72 + SHAPE FOLLOWPIN ( 540 540 ) ( 4860 540 )
    + USE GROUND ;
END SPECIALNETS

NETS 12 ;
  - clk ( PIN clk ) ( u_scan CLK ) ( u_plain CLK ) ;
  - tx_clk ( PIN tx_clk ) ;
  - scan_en ( PIN scan_en ) ( u_scan SE ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( u_scan SI ) ;
  - scan_q ( u_scan QN ) ( u_buf A ) ( u_plain D ) ;
  - scan_out[0] ( u_buf Y ) ( PIN scan_out[0] ) ;
  - plain_q ( u_plain QN ) ( u_rvt A ) ;
  - scan_d ( u_rvt Y ) ( u_scan D ) ;
  - scan_in[1] ( PIN scan_in[1] ) ( PIN scan_out[1] ) ;
  - scan_in[2] ( PIN scan_in[2] ) ( PIN scan_out[2] ) ;
  - scan_in[3] ( PIN scan_in[3] ) ( PIN scan_out[3] ) ;
  - tx_scan_in ( PIN tx_scan_in ) ( PIN tx_scan_out ) ;
END NETS

GROUPS 4 ;
  - south u_rvt + REGION south ;
  - slot0 u_buf + REGION slot0 ;
  - control u_scan + REGION control ;
  - slot1 u_plain + REGION slot1 ;
END GROUPS

END DESIGN
