# ============================================================================
# bad_wire_layer.def: tile with a signal wire on M6
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sd_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16794 17550 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 271 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 271 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 271 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 271 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 15390 N DO 271 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 15660 FS DO 271 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 15930 N DO 271 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 16200 FS DO 271 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- u_ram_west fakeram_64x20 + FIXED ( 1080 3160 ) FN + HALO 1000 1000 1000 1000 ;
- u_ram_east fakeram_64x20 + FIXED ( 10394 3160 ) N + HALO 1000 1000 1000 1000 ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
- TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 15390 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 1080 15660 ) FS ;
- u_scan_buf BUFx2_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
- u_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
- u_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 7560 1350 ) FS ;
- u_flop2 SDFHx1_ASAP7_75t_R + PLACED ( 7560 15390 ) N ;
- u_flop3 SDFHx1_ASAP7_75t_R + PLACED ( 7560 15660 ) FS ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
- u_sync/sync_stage1_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1620 ) N ;
- FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 9342 1080 ) N ;
END COMPONENTS
PINS 12 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M5 ( -500 0 ) ( 500 15390 ) + FIXED ( 8000 1080 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 8010 17538 ) N ;
- in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 8784 17538 ) N ;
- cfg_budget[0] + NET cfg_budget[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 9558 17538 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 8397 12 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 5000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 6000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 16782 5000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 16782 6000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 7000 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 8000 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 9000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 15714 1080 )
  NEW M5 1000 + SHAPE STRIPE ( 8000 1080 ) ( 8000 16470 ) ;
END SPECIALNETS
NETS 16 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_scan_buf A ) ;
- n_si0 ( u_scan_buf Y ) ( u_flop0 SI ) ;
- n_q0 ( u_flop0 QN ) ( u_flop1 SI ) ( u_inv A )
  + ROUTED M2 ( 8000 1215 ) ( 9300 * ) NEW M6 ( 9300 1215 ) ( * 1485 ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_flop1 QN ) ;
- n_d2 ( u_inv Y ) ( u_flop2 D ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_flop2 SI ) ;
- n_q2 ( u_flop2 QN ) ( u_flop3 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_flop3 QN ) ;
- core_clk ( PIN core_clk ) ( u_flop0 CLK ) ( u_flop1 CLK ) ( u_flop2 CLK ) ( u_flop3 CLK ) ( u_sync/sync_stage1_reg CLK ) ;
- scan_en ( PIN scan_en ) ( u_flop0 SE ) ( u_flop1 SE ) ( u_flop2 SE ) ( u_flop3 SE ) ;
- core_rst_n ( PIN core_rst_n ) ( u_sync/sync_stage1_reg D ) ;
- n_sync ( u_sync/sync_stage1_reg QN ) ( u_flop3 D ) ;
- in_valid ( PIN in_valid ) ( u_flop0 D ) ;
- in_data[0] ( PIN in_data[0] ) ( u_flop1 D ) ;
- cfg_budget[0] ( PIN cfg_budget[0] ) ;
- out_valid ( PIN out_valid ) ;
END NETS
END DESIGN
