VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdh_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 603600 335700 ) ;
ROW ROW_0 asap7sc7p5t 1080 147960 N DO 11137 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 148230 FS DO 11137 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_slice0 rdh_slice + FIXED ( 5400 5400 ) N ;
    - u_slice1 rdh_slice + FIXED ( 155600 5400 ) N ;
    - u_slice2 rdh_slice + FIXED ( 305800 5400 ) N ;
    - u_slice3 rdh_slice + FIXED ( 456000 5400 ) N ;
    - u_slice4 rdh_slice + FIXED ( 5400 188100 ) FS ;
    - u_slice5 rdh_slice + FIXED ( 155600 188100 ) FS ;
    - u_slice6 rdh_slice + FIXED ( 305800 188100 ) FS ;
    - u_slice7 rdh_slice + FIXED ( 456000 188100 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 147960 ) N ;
    - u_spine_inv\[0\] INVx1_ASAP7_75t_R + PLACED ( 100008 147960 ) N ;
    - u_spine_inv\[1\] INVx1_ASAP7_75t_R + PLACED ( 200016 147960 ) N ;
    - u_spine_inv\[2\] INVx1_ASAP7_75t_L + PLACED ( 300024 148230 ) FS ;
    - u_spine_inv\[3\] INVx1_ASAP7_75t_SL + PLACED ( 400032 148230 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 500040 148230 ) FS ;
END COMPONENTS
END DESIGN
