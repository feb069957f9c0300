VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vervain_itm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 40000 ) ;
COMPONENTS 6 ;
    - u_slice0 itm_slice + FIXED ( 3000 20000 ) N ;
    - u_distributor itm_distributor + FIXED ( 30000 8000 ) N ;
    - line0_buffer BUFx2_ASAP7_75t_R + PLACED ( 1000 21870 ) N ;
    - u_core_reset_sync.sync_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 26000 36000 ) N ;
    - station0_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 25000 30000 ) N ;
    - station1_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 27000 30000 ) N ;
END COMPONENTS
PINS 8 ;
    - line0_data[0] + NET line0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 22000 ) N ;
    - line0_data[1] + NET line0_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 24000 ) N ;
    - line0_data[2] + NET line0_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 26000 ) N ;
    - line0_data[3] + NET line0_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 28000 ) N ;
    - plane0_data[0] + NET plane0_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 49958 26000 ) N ;
    - plane0_data[1] + NET plane0_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 49958 27000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26000 42 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 27000 42 ) N ;
END PINS
NETS 16 ;
    - line0_data[0] ( PIN line0_data[0] ) ( line0_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 0 22000 ) ( 1000 * ) ;
    - line0_buffered ( line0_buffer Y ) ( u_slice0 in_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 1200 22000 ) ( 3000 * ) ;
    - line0_data[1] ( PIN line0_data[1] ) ( u_slice0 in_data[1] ) + USE SIGNAL
      + ROUTED M6 ( 0 24000 ) ( 3000 * ) ;
    - line0_data[2] ( PIN line0_data[2] ) ( u_slice0 in_data[2] ) + USE SIGNAL
      + ROUTED M4 ( 0 26000 ) ( 3000 * ) ;
    - line0_data[3] ( PIN line0_data[3] ) ( u_slice0 in_data[3] ) + USE SIGNAL
      + ROUTED M6 ( 0 28000 ) ( 3000 * ) ;
    - slice0_cell_data[0] ( u_slice0 cell_data[0] ) ( u_distributor slice0_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 23000 21000 ) ( 30000 * ) ;
    - slice0_cell_data[1] ( u_slice0 cell_data[1] ) ( u_distributor slice0_data[1] ) + USE SIGNAL
      + ROUTED M6 ( 23000 23000 ) ( 30000 * ) ;
    - slice0_cell_data[2] ( u_slice0 cell_data[2] ) ( u_distributor slice0_data[2] ) + USE SIGNAL
      + ROUTED M4 ( 23000 27000 ) ( 30000 * ) ;
    - slice0_cell_data[3] ( u_slice0 cell_data[3] ) ( u_distributor slice0_data[3] ) + USE SIGNAL
      + ROUTED M6 ( 23000 29000 ) ( 30000 * ) ;
    - plane0_data[0] ( u_distributor plane0_data[0] ) ( PIN plane0_data[0] ) + USE SIGNAL
      + ROUTED M4 ( 40000 26000 ) ( 50000 * ) ;
    - plane0_data[1] ( u_distributor plane0_data[1] ) ( PIN plane0_data[1] ) + USE SIGNAL
      + ROUTED M8 ( 40000 27000 ) ( 50000 * ) ;
    - clk ( PIN clk ) ( u_slice0 clk ) ( u_distributor clk ) ( u_core_reset_sync.sync_reg CLK ) ( station0_reg CLK ) ( station1_reg CLK ) + USE CLOCK
      + ROUTED M5 ( 26000 0 ) ( * 36000 ) M4_M5
      NEW M4 ( 23000 25000 ) ( 30000 * )
      NEW M4 ( 25000 30000 ) ( 27000 * ) ;
    - rst_n ( PIN rst_n ) ( u_core_reset_sync.sync_reg D ) + USE SIGNAL
      + ROUTED M5 ( 27000 0 ) ( * 36000 ) ;
    - core_reset_n ( u_core_reset_sync.sync_reg QN ) ( station0_reg D ) ( station1_reg D ) + USE SIGNAL
      + ROUTED M5 ( 25000 36000 ) ( * 30000 ) ;
    - partition_rst_n[0] ( station0_reg QN ) ( u_slice0 rst_n ) + USE SIGNAL
      + ROUTED M4 ( 23000 26000 ) ( 25000 * ) ;
    - partition_rst_n[1] ( station1_reg QN ) ( u_distributor rst_n ) + USE SIGNAL
      + ROUTED M4 ( 27000 26000 ) ( 30000 * ) ;
END NETS
END DESIGN
