// Core reset carried to one partition through a chain of registers
module reset_station #(
  parameter int DEPTH = 3
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic [DEPTH-1:0] stage_n;

  // The stations carry the reset level itself, so they have no reset of their own.
  always_ff @(posedge clk) begin
    stage_n[0] <= reset_in_n;
    for (int i = 1; i < DEPTH; i++) begin
      stage_n[i] <= stage_n[i-1];
    end
  end

  assign reset_out_n = stage_n[DEPTH-1];

endmodule
