VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itm_distributor ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64746 377460 ) ;
ROW ROW_0 asap7sc7p5t 486 540 N DO 1181 BY 1394 STEP 54 270 ;
TRACKS Y 12 DO 7863 STEP 48 LAYER M4 ;
COMPONENTS 12 ;
    - g_plane\[0\].u_fifo.u_memory.u_macro fakeram7_64x256 + FIXED ( 16486 328176 ) N ;
    - g_plane\[1\].u_fifo.u_memory.u_macro fakeram7_64x256 + FIXED ( 16486 281376 ) N ;
    - g_plane\[2\].u_fifo.u_memory.u_macro fakeram7_64x256 + FIXED ( 16486 234576 ) N ;
    - g_plane\[3\].u_fifo.u_memory.u_macro fakeram7_64x256 + FIXED ( 16486 187776 ) N ;
    - g_plane\[4\].u_fifo.u_memory.u_macro fakeram7_64x256 + FIXED ( 16486 140976 ) N ;
    - g_plane\[5\].u_fifo.u_memory.u_macro fakeram7_64x256 + FIXED ( 16486 94176 ) N ;
    - g_plane\[6\].u_fifo.u_memory.u_macro fakeram7_64x256 + FIXED ( 16486 47376 ) N ;
    - g_plane\[7\].u_fifo.u_memory.u_macro fakeram7_64x256 + FIXED ( 16486 576 ) N ;
    - frame_count_0_reg SDFHx1_ASAP7_75t_R + PLACED ( 5400 200070 ) N ;
    - frame_count_1_reg SDFHx1_ASAP7_75t_R + PLACED ( 5400 200340 ) FS ;
    - link_valid_0_reg SDFHx2_ASAP7_75t_R + PLACED ( 55080 370170 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 486 540 ) N ;
END COMPONENTS
PINS 17 ;
    - slice0_valid + NET slice0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 360012 ) N ;
    - slice0_data[0] + NET slice0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 340048 ) N ;
    - slice0_backlog[0] + NET slice0_backlog[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 300012 ) N ;
    - slice1_valid + NET slice1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 260028 ) N ;
    - slice2_frame_start + NET slice2_frame_start + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 120048 ) N ;
    - slice3_pad + NET slice3_pad + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 40044 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 190044 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 188720 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 187020 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 186800 ) N ;
    - plane0_valid + NET plane0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64704 350028 ) N ;
    - plane0_status[31] + NET plane0_status[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 64711 340048 ) N ;
    - plane1_data[5] + NET plane1_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 64704 300012 ) N ;
    - plane3_first + NET plane3_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 64711 200048 ) N ;
    - plane4_valid + NET plane4_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 160044 ) N ;
    - plane7_status[0] + NET plane7_status[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 64711 20048 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -31887 -144 ) ( 31887 144 )
        + FIXED ( 32373 5400 ) N ;
END PINS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - frame_count_0_qn ( frame_count_0_reg QN ) ( frame_count_0_reg SI ) + USE SIGNAL ;
    - frame_count_1_qn ( frame_count_1_reg QN ) ( frame_count_1_reg SI ) + USE SIGNAL ;
    - link_valid_0_qn ( link_valid_0_reg QN ) ( link_valid_0_reg SI ) ( PIN plane0_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) ( frame_count_0_reg CLK ) ( frame_count_1_reg CLK ) ( link_valid_0_reg CLK ) + USE CLOCK ;
    - slice0_valid ( PIN slice0_valid ) ( frame_count_0_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
