VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdh_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3510 2970 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 25 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 25 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 25 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 1350 ) FS ;
    - u_inv\[0\] INVx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - u_inv\[1\] INVx1_ASAP7_75t_R + PLACED ( 1350 1080 ) N ;
    - u_inv\[2\] INVx1_ASAP7_75t_L + PLACED ( 1512 1080 ) N ;
    - u_inv\[3\] INVx1_ASAP7_75t_R + PLACED ( 1674 1080 ) N ;
    - u_inv\[4\] INVx1_ASAP7_75t_SL + PLACED ( 1836 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_L ;
    - u_inv\[5\] INVx1_ASAP7_75t_R + PLACED ( 1188 1350 ) FS ;
    - u_inv\[6\] INVx1_ASAP7_75t_R + PLACED ( 1350 1350 ) FS ;
    - u_inv\[7\] INVx1_ASAP7_75t_L + PLACED ( 1512 1350 ) FS ;
    - u_inv\[8\] INVx1_ASAP7_75t_R + PLACED ( 1674 1350 ) FS ;
    - u_inv\[9\] INVx1_ASAP7_75t_SL + PLACED ( 1836 1350 ) FS ;
    - DECAP_0 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 1998 1350 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 1620 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_SL + SOURCE DIST + PLACED ( 1296 1620 ) N ;
END COMPONENTS
END DESIGN
