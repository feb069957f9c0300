module itm_slice
  import itm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LANE_W-1:0] in_data,
  output logic [LANE_W-1:0] cell_data
);
endmodule
