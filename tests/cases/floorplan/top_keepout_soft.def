VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vervain_itm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 538200 414000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 9966 BY 1533 STEP 54 270 ;
TRACKS Y 12 DO 8624 STEP 48 LAYER M4 ;
COMPONENTS 11 ;
    - u_slice0 itm_slice + FIXED ( 6000 306000 ) N ;
    - u_slice1 itm_slice + FIXED ( 6000 206000 ) N ;
    - u_slice2 itm_slice + FIXED ( 6000 106000 ) N ;
    - u_slice3 itm_slice + FIXED ( 6000 6000 ) N ;
    - u_distributor itm_distributor + FIXED ( 378000 6000 ) N ;
    - u_core_reset_sync.meta_n_reg SDFHx1_ASAP7_75t_R + PLACED ( 370980 400140 ) N ;
    - u_core_reset_sync.sync_n_reg SDFHx1_ASAP7_75t_R + PLACED ( 372600 400140 ) N ;
    - u_axi_slave.awready_reg SDFHx1_ASAP7_75t_R + PLACED ( 380160 405540 ) N ;
    - plane0_valid_buffer BUFx4_ASAP7_75t_R + PLACED ( 480060 390150 ) N ;
    - plane7_valid_buffer BUFx4_ASAP7_75t_R + PLACED ( 480060 20250 ) N ;
    - line0_valid_buffer BUFx4_ASAP7_75t_R + PLACED ( 1080 350190 ) N ;
END COMPONENTS
PINS 22 ;
    - line0_valid + NET line0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 380028 ) N ;
    - line1_first + NET line1_first + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 280044 ) N ;
    - line2_data[0] + NET line2_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 150012 ) N ;
    - line3_ready + NET line3_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 50028 ) N ;
    - plane0_valid + NET plane0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 538158 400044 ) N ;
    - plane3_status[0] + NET plane3_status[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 538158 260028 ) N ;
    - plane4_valid + NET plane4_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 538158 150012 ) N ;
    - plane7_data[127] + NET plane7_data[127] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 538158 10044 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 100020 413958 ) N ;
    - s_axi_rdata[31] + NET s_axi_rdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 110004 413958 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 120036 413958 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 121044 413958 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 200004 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 201012 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 202020 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 203028 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 210012 42 ) N ;
    - scan_in[38] + NET scan_in[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 211020 42 ) N ;
    - scan_in[39] + NET scan_in[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 212028 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 213036 42 ) N ;
    - scan_out[38] + NET scan_out[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 214044 42 ) N ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 215004 42 ) N ;
END PINS
BLOCKAGES 8 ;
    - PLACEMENT + SOFT RECT ( 484380 165600 ) ( 538200 248400 ) ;
    - LAYER M1 RECT ( 484380 165600 ) ( 538200 248400 ) ;
    - LAYER M2 RECT ( 484380 165600 ) ( 538200 248400 ) ;
    - LAYER M3 RECT ( 484380 165600 ) ( 538200 248400 ) ;
    - LAYER M4 RECT ( 484380 165600 ) ( 538200 248400 ) ;
    - LAYER M5 RECT ( 484380 165600 ) ( 538200 248400 ) ;
    - LAYER M6 RECT ( 484380 165600 ) ( 538200 248400 ) ;
    - LAYER M7 RECT ( 484380 165600 ) ( 538200 248400 ) ;
END BLOCKAGES
NETS 10 ;
    - scan_in[38] ( PIN scan_in[38] ) ( u_core_reset_sync.meta_n_reg SI ) + USE SIGNAL ;
    - u_core_reset_sync.meta_n ( u_core_reset_sync.meta_n_reg QN ) ( u_core_reset_sync.sync_n_reg SI )
      ( u_core_reset_sync.sync_n_reg D ) + USE SIGNAL ;
    - scan_out[38] ( PIN scan_out[38] ) ( u_core_reset_sync.sync_n_reg QN ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_core_reset_sync.meta_n_reg D ) + USE SIGNAL ;
    - scan_in[39] ( PIN scan_in[39] ) ( u_axi_slave.awready_reg SI ) + USE SIGNAL ;
    - scan_out[39] ( PIN scan_out[39] ) ( u_axi_slave.awready_reg QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_slice0 scan_out[0] ) + USE SIGNAL ;
    - plane0_valid ( PIN plane0_valid ) ( plane0_valid_buffer Y )
      + ROUTED M2 ( 480200 390300 ) ( 481000 * ) M2_M1 NEW M4 ( 481000 390300 ) ( 538200 * ) ;
    - line0_valid ( PIN line0_valid ) ( line0_valid_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
