module reset_sync (
  input  logic clk,
  input  logic raw_n,
  output logic sync_n
);

  logic meta_n;

  // first stage samples the asynchronous pin
  always_ff @(posedge clk) begin
    meta_n <= raw_n;
    sync_n <= meta_n;
  end

endmodule
