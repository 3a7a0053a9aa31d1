VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdh_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 125000 125000 ) ;
ROW row0 asap7sc7p5t 1080 1080 N DO 2274 BY 1 STEP 54 0 ;
ROW row454 asap7sc7p5t 1080 123660 N DO 2274 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- u_slab_ram0 fakeram7_64x256 + PLACED ( 1080 10000 ) FN ;
- u_slab_ram1 fakeram7_64x256 + PLACED ( 1080 60000 ) N ;
- u_list_ram0 fakeram_256x64 + PLACED ( 107100 10000 ) N ;
- u_list_ram1 fakeram_256x64 + PLACED ( 60000 60000 ) N ;
- u_in_reg0 SDFHx1_ASAP7_75t_R + PLACED ( 50000 120000 ) N ;
- u_reset_sync.meta SDFHx1_ASAP7_75t_R + PLACED ( 52000 120000 ) N ;
- u_in_reg2 SDFHx1_ASAP7_75t_R + PLACED ( 54000 120000 ) N ;
- u_in_reg3 SDFHx1_ASAP7_75t_R + PLACED ( 56000 120000 ) N ;
- u_in_reg4 SDFHx1_ASAP7_75t_R + PLACED ( 35000 30000 ) N ;
- u_plain_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 110000 ) N ;
- u_clk_buf BUFx4_ASAP7_75t_R + PLACED ( 62000 118000 ) N ;
END COMPONENTS
PINS 12 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 124950 ) S ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 71000 124950 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 72000 124950 ) S ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 73000 124950 ) S ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 74000 124950 ) S ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 75000 124950 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 76000 124950 ) S ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 77000 50 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 78000 124950 ) S ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 79000 124950 ) S ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80000 124950 ) S ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 81000 124950 ) S ;
END PINS
NETS 14 ;
- clk ( PIN clk ) ( u_clk_buf A ) + USE SIGNAL ;
- clk_root ( u_clk_buf Y ) ( u_in_reg0 CLK ) ( u_reset_sync.meta CLK ) ( u_in_reg2 CLK ) ( u_plain_reg CLK ) ( u_slab_ram0 clk ) ( u_slab_ram1 clk ) ( u_list_ram0 clk ) ( u_list_ram1 clk ) + USE SIGNAL ;
- in_valid ( PIN in_valid ) ( u_in_reg3 CLK ) ( u_in_reg4 D ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( u_in_reg0 SE ) ( u_reset_sync.meta SE ) ( u_in_reg2 SE ) ( u_in_reg3 SE ) ( u_in_reg4 SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_in_reg0 SI ) + USE SIGNAL ;
- chain0 ( u_in_reg0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_reset_sync.meta SI ) + USE SIGNAL ;
- chain1 ( u_reset_sync.meta QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( u_in_reg2 SI ) + USE SIGNAL ;
- chain2 ( u_in_reg2 QN ) ( u_in_reg3 SI ) + USE SIGNAL ;
- chain2_end ( u_in_reg3 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
- scan_out[3] ( PIN scan_out[3] ) + USE SIGNAL ;
- out_valid ( u_plain_reg QN ) ( PIN out_valid ) + USE SIGNAL ;
END NETS
END DESIGN
