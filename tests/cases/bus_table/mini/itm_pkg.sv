package itm_pkg;
  localparam int LANE_W = 4;
endpackage
