VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN barbuda_fhr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 259200 389070 ) ;
ROW ROW_0 asap7sc7p5t 116640 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_lane0 fhr_lane + FIXED ( 1080 305640 ) N ;
- u_lane1 fhr_lane + FIXED ( 1080 209290 ) N ;
- u_lane2 fhr_lane + FIXED ( 1080 97590 ) N ;
- u_lane3 fhr_lane + FIXED ( 1080 9240 ) N ;
- top_0 INVx1_ASAP7_75t_R + PLACED ( 116640 1080 ) N ;
- top_1 INVx1_ASAP7_75t_R + PLACED ( 116802 1080 ) N ;
- top_2 INVx1_ASAP7_75t_L + PLACED ( 116964 1080 ) N ;
END COMPONENTS
END DESIGN
