VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdh_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 640800 335200 ) ;
ROW ROW_0 asap7sc7p5t 1080 60000 N DO 11830 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 160000 N DO 11830 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 250000 N DO 11830 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_slice0 rdh_slice + FIXED ( 20000 5400 ) N ;
    - u_slice1 rdh_slice + FIXED ( 176200 5400 ) N ;
    - u_slice2 rdh_slice + FIXED ( 316400 5400 ) N ;
    - u_slice3 rdh_slice + FIXED ( 478600 5400 ) N ;
    - u_slice4 rdh_slice + FIXED ( 20000 187600 ) FS ;
    - u_slice5 rdh_slice + FIXED ( 176200 187600 ) FS ;
    - u_slice6 rdh_slice + FIXED ( 316400 187600 ) FS ;
    - u_slice7 rdh_slice + FIXED ( 478600 187600 ) FS ;
    - u_spine_inv\[0\] INVx1_ASAP7_75t_SL + PLACED ( 100008 160000 ) N ;
    - u_spine_inv\[1\] INVx1_ASAP7_75t_SL + PLACED ( 200016 160000 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 300024 160000 ) N ;
END COMPONENTS
END DESIGN
