// Pipeline stations on one register bus direction
module register_station #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0]            valid;
  logic [DEPTH-1:0][WIDTH-1:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[0] <= valid_in;
      for (int i = 1; i < DEPTH; i++) begin
        valid[i] <= valid[i-1];
      end
    end
  end

  // data is qualified by valid everywhere, so it needs no reset
  always_ff @(posedge clk) begin
    data[0] <= data_in;
    for (int i = 1; i < DEPTH; i++) begin
      data[i] <= data[i-1];
    end
  end

  assign valid_out = valid[DEPTH-1];
  assign data_out = data[DEPTH-1];

endmodule
