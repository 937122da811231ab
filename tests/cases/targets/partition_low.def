# A partition far under the final netlist's 55% utilization, for the targets check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN partition_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- cell_0 WIDE_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- cell_1 WIDE_ASAP7_75t_L + PLACED ( 0 270 ) N ;
- cell_2 WIDE_ASAP7_75t_L + PLACED ( 0 540 ) N ;
- cell_3 WIDE_ASAP7_75t_L + PLACED ( 0 810 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 5292 0 ) N ;
END COMPONENTS
END DESIGN
