VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdh_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 642800 355300 ) ;
ROW row0 asap7sc7p5t 1080 158400 N DO 11842 BY 1 STEP 54 0 ;
ROW row144 asap7sc7p5t 1080 197010 N DO 11842 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_slice0 rdh_slice + PLACED ( 5400 5400 ) N ;
- u_slice1 rdh_slice + PLACED ( 165400 5400 ) N ;
- u_slice2 rdh_slice + PLACED ( 345400 5400 ) N ;
- u_slice3 rdh_slice + PLACED ( 505400 5400 ) FS ;
- u_slice4 rdh_slice + PLACED ( 5400 197900 ) FS ;
- u_slice5 rdh_slice + PLACED ( 165400 197900 ) FS ;
- u_slice6 rdh_slice + PLACED ( 325400 197900 ) N ;
- u_slice7 rdh_slice + PLACED ( 485400 197900 ) FS ;
- u_spine_reg SDFHx1_ASAP7_75t_R + PLACED ( 157800 157600 ) N ;
- u_regfile_reg SDFHx1_ASAP7_75t_R + PLACED ( 20000 170000 ) N ;
END COMPONENTS
PINS 76 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 300000 50 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 50 180000 ) E ;
- hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 50 181000 ) E ;
- ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 50 182000 ) E ;
- s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 642750 183000 ) W ;
- m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 642750 184000 ) W ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 100000 355250 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 200000 355250 ) S ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 101000 355250 ) S ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 201000 355250 ) S ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 102000 355250 ) S ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 202000 355250 ) S ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 103000 355250 ) S ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 203000 355250 ) S ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 104000 355250 ) S ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 204000 355250 ) S ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 105000 355250 ) S ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 205000 355250 ) S ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 106000 355250 ) S ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 206000 355250 ) S ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 107000 355250 ) S ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 207000 355250 ) S ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 108000 355250 ) S ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 208000 355250 ) S ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 109000 355250 ) S ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 209000 355250 ) S ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 110000 355250 ) S ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 210000 355250 ) S ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 111000 355250 ) S ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 211000 355250 ) S ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 112000 355250 ) S ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 212000 355250 ) S ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 113000 355250 ) S ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 213000 355250 ) S ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 114000 355250 ) S ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 214000 355250 ) S ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 115000 355250 ) S ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 215000 355250 ) S ;
- scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 116000 355250 ) S ;
- scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 216000 355250 ) S ;
- scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 117000 355250 ) S ;
- scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 217000 355250 ) S ;
- scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 118000 355250 ) S ;
- scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 218000 355250 ) S ;
- scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 119000 355250 ) S ;
- scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 219000 355250 ) S ;
- scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 120000 355250 ) S ;
- scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 220000 355250 ) S ;
- scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 121000 355250 ) S ;
- scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 221000 355250 ) S ;
- scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 122000 355250 ) S ;
- scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 222000 355250 ) S ;
- scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 123000 355250 ) S ;
- scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 223000 355250 ) S ;
- scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 124000 355250 ) S ;
- scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 224000 355250 ) S ;
- scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 125000 355250 ) S ;
- scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 225000 355250 ) S ;
- scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 126000 355250 ) S ;
- scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 226000 355250 ) S ;
- scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 127000 355250 ) S ;
- scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 227000 355250 ) S ;
- scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 128000 355250 ) S ;
- scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 228000 355250 ) S ;
- scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 129000 355250 ) S ;
- scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 229000 355250 ) S ;
- scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 130000 355250 ) S ;
- scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 230000 355250 ) S ;
- scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 131000 355250 ) S ;
- scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 231000 355250 ) S ;
- scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 132000 355250 ) S ;
- scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 232000 355250 ) S ;
- scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 133000 355250 ) S ;
- scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 233000 355250 ) S ;
- scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 134000 355250 ) S ;
- scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 234000 355250 ) S ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( u_slice0 clk ) ( u_slice1 clk ) ( u_slice2 clk ) ( u_slice3 clk ) ( u_slice4 clk ) ( u_slice5 clk ) ( u_slice6 clk ) ( u_slice7 clk ) ( u_spine_reg CLK ) + USE SIGNAL ;
- hclk ( PIN hclk ) ( u_regfile_reg CLK ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
- slice0_scan_out0 ( u_slice0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
- scan_in[32] ( PIN scan_in[32] ) ( u_regfile_reg SI ) + USE SIGNAL ;
- chain32 ( u_regfile_reg QN ) ( u_spine_reg SI ) + USE SIGNAL ;
- chain32_end ( u_spine_reg QN ) ( PIN scan_out[32] ) + USE SIGNAL ;
END NETS
END DESIGN
