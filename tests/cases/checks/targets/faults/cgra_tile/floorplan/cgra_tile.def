VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cgra_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- flop_a SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- flop_b SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
END COMPONENTS
END DESIGN
