# Two partitions 15 um apart, for the targets check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 90000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_north partition_case + FIXED ( 5000 45000 ) N ;
- u_south partition_case + FIXED ( 5000 0 ) N ;
- cell_0 WIDE_ASAP7_75t_L + PLACED ( 0 40000 ) N ;
END COMPONENTS
END DESIGN
