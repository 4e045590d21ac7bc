VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 10800 ) ;
ROW row_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 1080 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 1080 1890 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 1080 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 1080 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 1080 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 1080 2970 FS DO 1000 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 1080 3240 N DO 1000 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 1080 3510 FS DO 1000 BY 1 STEP 54 0 ;
TRACKS X 0 DO 1666 STEP 36 LAYER M1 ;
TRACKS Y 0 DO 300 STEP 36 LAYER M1 ;
TRACKS X 0 DO 1538 STEP 39 LAYER M2 ;
TRACKS Y 0 DO 276 STEP 39 LAYER M2 ;
TRACKS X 0 DO 1666 STEP 36 LAYER M3 ;
TRACKS Y 0 DO 300 STEP 36 LAYER M3 ;
TRACKS X 0 DO 1250 STEP 48 LAYER M4 ;
TRACKS Y 0 DO 225 STEP 48 LAYER M4 ;
TRACKS X 0 DO 1250 STEP 48 LAYER M5 ;
TRACKS Y 0 DO 225 STEP 48 LAYER M5 ;
TRACKS X 0 DO 937 STEP 64 LAYER M6 ;
TRACKS Y 0 DO 168 STEP 64 LAYER M6 ;
TRACKS X 0 DO 937 STEP 64 LAYER M7 ;
TRACKS Y 0 DO 168 STEP 64 LAYER M7 ;
TRACKS X 0 DO 750 STEP 80 LAYER M8 ;
TRACKS Y 0 DO 135 STEP 80 LAYER M8 ;
TRACKS X 0 DO 750 STEP 80 LAYER M9 ;
TRACKS Y 0 DO 135 STEP 80 LAYER M9 ;
COMPONENTS 10 ;
- launch DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- capture DFFHQNx1_ASAP7_75t_R + PLACED ( 54000 1080 ) N ;
- delay_0 BUFx2_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
- delay_1 BUFx2_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
- delay_2 BUFx2_ASAP7_75t_R + PLACED ( 16200 1620 ) N ;
- delay_3 BUFx2_ASAP7_75t_R + PLACED ( 21600 1620 ) N ;
- delay_4 BUFx2_ASAP7_75t_R + PLACED ( 27000 1620 ) N ;
- delay_5 BUFx2_ASAP7_75t_R + PLACED ( 32400 1620 ) N ;
- delay_6 BUFx2_ASAP7_75t_R + PLACED ( 37800 1620 ) N ;
- delay_7 BUFx2_ASAP7_75t_R + PLACED ( 43200 1620 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 1080 ) N ;
- q + NET q + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 60000 1080 ) N ;
END PINS
NETS 11 ;
- clk ( PIN clk ) ( launch CLK ) ( delay_0 A ) ;
- tree_0 ( delay_0 Y ) ( delay_1 A ) ;
- tree_1 ( delay_1 Y ) ( delay_2 A ) ;
- tree_2 ( delay_2 Y ) ( delay_3 A ) ;
- tree_3 ( delay_3 Y ) ( delay_4 A ) ;
- tree_4 ( delay_4 Y ) ( delay_5 A ) ;
- tree_5 ( delay_5 Y ) ( delay_6 A ) ;
- tree_6 ( delay_6 Y ) ( delay_7 A ) ;
- tree_7 ( delay_7 Y ) ( capture CLK ) ;
- data ( launch QN ) ( capture D ) ( launch D ) ;
- q ( capture QN ) ( PIN q ) ;
END NETS
END DESIGN
