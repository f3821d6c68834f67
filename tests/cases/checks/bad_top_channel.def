# ============================================================================
# bad_top_channel.def: top with a 12 um channel before the last tile
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 170000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3108 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3108 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 3108 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 3108 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 17820 N DO 3108 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 18090 FS DO 3108 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 18360 N DO 3108 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 18630 FS DO 3108 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- u_tile_0 sd_tile + FIXED ( 24000 5000 ) N + HALO 1000 1000 1000 1000 ;
- u_tile_1 sd_tile + FIXED ( 42000 5000 ) N + HALO 1000 1000 1000 1000 ;
- u_tile_2 sd_tile + FIXED ( 60000 5000 ) N + HALO 1000 1000 1000 1000 ;
- u_tile_3 sd_tile + FIXED ( 78000 5000 ) N + HALO 1000 1000 1000 1000 ;
- u_tile_4 sd_tile + FIXED ( 96000 5000 ) N + HALO 1000 1000 1000 1000 ;
- u_tile_5 sd_tile + FIXED ( 114000 5000 ) N + HALO 1000 1000 1000 1000 ;
- u_tile_6 sd_tile + FIXED ( 132000 5000 ) N + HALO 1000 1000 1000 1000 ;
- u_tile_7 sd_tile + FIXED ( 154000 5000 ) N + HALO 1000 1000 1000 1000 ;
- TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 17820 ) N ;
- u_scan_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- u_scan_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- u_hclk_sync/sync_stage1_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
END COMPONENTS
PINS 17 ;
- qr_valid + NET qr_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 84000 19988 ) N ;
- qr_ready + NET qr_ready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 85000 19988 ) N ;
- qr_data[0] + NET qr_data[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 86000 19988 ) N ;
- llr_valid + NET llr_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 84000 12 ) N ;
- llr_ready + NET llr_ready + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 85000 12 ) N ;
- llr_data[0] + NET llr_data[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 86000 12 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 2000 ) N ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3500 ) N ;
- hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 5000 ) N ;
- hresetn + NET hresetn + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 6500 ) N ;
- ahb_sel + NET ahb_sel + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 8000 ) N ;
- ahb_rdata[0] + NET ahb_rdata[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 9500 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 11000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 12500 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 14000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 15500 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 17000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M8 2000 + SHAPE STRIPE ( 1080 10000 ) ( 168912 10000 )
  NEW M9 2000 + SHAPE STRIPE ( 85000 1080 ) ( 85000 18900 ) ;
END SPECIALNETS
NETS 26 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_scan_flop0 SI ) ;
- n_chain0_0 ( u_scan_flop0 QN ) ( u_tile_0 scan_in[0] ) ;
- n_chain0_1 ( u_tile_0 scan_out[0] ) ( u_tile_1 scan_in[0] ) ;
- n_chain0_2 ( u_tile_1 scan_out[0] ) ( u_tile_2 scan_in[0] ) ;
- n_chain0_3 ( u_tile_2 scan_out[0] ) ( u_tile_3 scan_in[0] ) ;
- n_chain0_4 ( u_tile_3 scan_out[0] ) ( u_tile_4 scan_in[0] ) ;
- n_chain0_5 ( u_tile_4 scan_out[0] ) ( u_tile_5 scan_in[0] ) ;
- n_chain0_6 ( u_tile_5 scan_out[0] ) ( u_tile_6 scan_in[0] ) ;
- n_chain0_7 ( u_tile_6 scan_out[0] ) ( u_tile_7 scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_tile_7 scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_scan_flop1 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_scan_flop1 QN ) ;
- core_clk ( PIN core_clk ) ( u_scan_flop0 CLK ) ;
- hclk ( PIN hclk ) ( u_scan_flop1 CLK ) ( u_hclk_sync/sync_stage1_reg CLK ) ;
- hresetn ( PIN hresetn ) ( u_hclk_sync/sync_stage1_reg D ) ;
- n_sync ( u_hclk_sync/sync_stage1_reg QN ) ( u_scan_flop1 D ) ;
- scan_en ( PIN scan_en ) ( u_scan_flop0 SE ) ( u_scan_flop1 SE ) ;
- qr_valid ( PIN qr_valid ) ;
- qr_ready ( PIN qr_ready ) ;
- qr_data[0] ( PIN qr_data[0] ) ;
- llr_valid ( PIN llr_valid ) ;
- llr_ready ( PIN llr_ready ) ;
- llr_data[0] ( PIN llr_data[0] ) ;
- core_rst_n ( PIN core_rst_n ) ;
- ahb_sel ( PIN ahb_sel ) ;
- ahb_rdata[0] ( PIN ahb_rdata[0] ) ;
END NETS
END DESIGN
