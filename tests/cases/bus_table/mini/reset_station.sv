module reset_station #(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);
endmodule
