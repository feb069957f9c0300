VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 274590 85320 ) ;
ROW ROW_0 asap7sc7p5t 486 540 N DO 5067 BY 312 STEP 54 270 ;
TRACKS Y 12 DO 1777 STEP 48 LAYER M4 ;
TRACKS X 45 DO 7627 STEP 36 LAYER M4 ;
COMPONENTS 22 ;
    - u_cell_buffer.gen_group\[0\].gen_quarter\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 50486 576 ) FN ;
    - u_cell_buffer.gen_group\[1\].gen_quarter\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 81206 576 ) N ;
    - u_cell_buffer.gen_group\[0\].gen_quarter\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 97926 576 ) FN ;
    - u_cell_buffer.gen_group\[1\].gen_quarter\[1\].u_sram.u_macro fakeram_256x128 + FIXED ( 128646 576 ) N ;
    - u_cell_buffer.gen_group\[0\].gen_quarter\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 145366 576 ) FN ;
    - u_cell_buffer.gen_group\[1\].gen_quarter\[2\].u_sram.u_macro fakeram_256x128 + FIXED ( 176086 576 ) N ;
    - u_cell_buffer.gen_group\[0\].gen_quarter\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 192806 576 ) FN ;
    - u_cell_buffer.gen_group\[1\].gen_quarter\[3\].u_sram.u_macro fakeram_256x128 + FIXED ( 223526 576 ) N ;
    - u_buffer_manager.gen_bank\[0\].u_link.u_macro fakeram7_256x34 + FIXED ( 240246 576 ) FN ;
    - u_buffer_manager.gen_bank\[1\].u_link.u_macro fakeram7_256x34 + FIXED ( 260246 42576 ) FN ;
    - chain_0_reg SDFHx1_ASAP7_75t_R + PLACED ( 255000 10260 ) N ;
    - chain_1_reg SDFHx1_ASAP7_75t_R + PLACED ( 255000 20790 ) FS ;
    - chain_2_reg SDFHx1_ASAP7_75t_R + PLACED ( 255000 30240 ) N ;
    - chain_3_reg SDFHx1_ASAP7_75t_R + PLACED ( 255000 40770 ) FS ;
    - chain_4_reg SDFHx1_ASAP7_75t_R + PLACED ( 260400 10260 ) N ;
    - chain_5_reg SDFHx1_ASAP7_75t_R + PLACED ( 260400 20790 ) FS ;
    - chain_6_reg SDFHx1_ASAP7_75t_R + PLACED ( 260400 30240 ) N ;
    - chain_7_reg SDFHx1_ASAP7_75t_R + PLACED ( 260400 40770 ) FS ;
    - in_valid_buffer BUFx2_ASAP7_75t_R + PLACED ( 5400 40500 ) N ;
    - backlog_inverter INVx1_ASAP7_75t_R + PLACED ( 270000 60480 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 486 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 273996 540 ) FN ;
END COMPONENTS
PINS 33 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -136809 -144 ) ( 136809 144 )
        + FIXED ( 137295 82437 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 60012 ) N ;
    - in_first + NET in_first + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 59856 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 40044 ) N ;
    - in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 20048 ) N ;
    - cell_valid + NET cell_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 80076 ) N ;
    - cell_data[0] + NET cell_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 79888 ) N ;
    - frame_start + NET frame_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 20076 ) N ;
    - backlog[0] + NET backlog[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 10032 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 50028 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 45040 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 44844 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 44656 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 44460 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 43020 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 42828 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 42636 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 42444 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 42252 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 42060 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 41868 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 41676 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 38320 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 38128 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 37936 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 37744 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 37552 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 37360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 37168 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 36976 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 49840 ) N ;
    - frame_go + NET frame_go + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 274555 19888 ) N ;
    - cell_first + NET cell_first + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 274548 79692 ) N ;
END PINS
NETS 20 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0_reg SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1_reg SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2_reg SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3_reg SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_4_reg SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_5_reg SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_6_reg SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_7_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_0_reg QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_1_reg QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain_2_reg QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_3_reg QN ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain_4_reg QN ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain_5_reg QN ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain_6_reg QN ) + USE SIGNAL ;
    - chain_7_qn ( chain_7_reg QN ) ( backlog_inverter A ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( backlog_inverter Y ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( in_valid_buffer A ) + USE SIGNAL ;
    - in_valid_buffered ( in_valid_buffer Y ) ( chain_0_reg D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain_0_reg SE ) ( chain_1_reg SE ) ( chain_2_reg SE ) ( chain_3_reg SE )
      ( chain_4_reg SE ) ( chain_5_reg SE ) ( chain_6_reg SE ) ( chain_7_reg SE ) + USE SIGNAL ;
END NETS
END DESIGN
