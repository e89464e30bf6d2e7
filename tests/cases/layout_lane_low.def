VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fhr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2376 486 ) ;
ROW ROW_0 asap7sc7p5t 108 108 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 108 108 ) N ;
- rvt_0 INVx1_ASAP7_75t_R + PLACED ( 216 108 ) N ;
- rvt_1 INVx1_ASAP7_75t_R + PLACED ( 378 108 ) N ;
- rvt_2 INVx1_ASAP7_75t_R + PLACED ( 540 108 ) N ;
- rvt_3 INVx1_ASAP7_75t_R + PLACED ( 702 108 ) N ;
- rvt_4 INVx1_ASAP7_75t_R + PLACED ( 864 108 ) N ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 1026 108 ) N ;
- fill_1 FILLER_ASAP7_75t_R + PLACED ( 1080 108 ) N ;
END COMPONENTS
END DESIGN
