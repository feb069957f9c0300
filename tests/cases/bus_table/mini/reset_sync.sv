module reset_sync (
  input  logic clk,
  input  logic raw_n,
  output logic sync_n
);
endmodule
