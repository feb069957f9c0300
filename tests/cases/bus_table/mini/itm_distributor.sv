module itm_distributor
  import itm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LANE_W-1:0] slice0_data,
  output logic [1:0]        plane0_data
);
endmodule
