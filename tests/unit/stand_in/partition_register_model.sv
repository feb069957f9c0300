// Register slave of a partition stand-in: four read-write words at 0x000 to 0x00C, and at 0x010 the
// acknowledgement delay in cycles (reset 4). The delay counts from the request at the port to the
// acknowledgement at the port, so 2 to 4 is what the partitions do and longer values hold a request
// outstanding for the reset cases.
module partition_register_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  logic [31:0] words [4];
  logic [7:0]  delay;
  logic        busy;
  logic [7:0]  count;
  logic        write;
  logic [11:0] addr;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        words[i] <= '0;
      end
      delay <= 8'd4;
      busy <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      if (reg_req) begin
        if (busy) begin
          $error("%m: reg_req while a request is outstanding");
        end
        busy <= 1'b1;
        count <= 8'd2;
        write <= reg_write;
        addr <= reg_addr;
        wdata <= reg_wdata;
      end else if (busy) begin
        count <= count + 8'd1;
        if (count >= delay) begin
          busy <= 1'b0;
          reg_ack <= 1'b1;
          if (write) begin
            if (addr[11:4] == 8'h00) begin
              words[addr[3:2]] <= wdata;
            end else if (addr[11:2] == 10'h004) begin
              delay <= wdata[7:0];
            end
          end else if (addr[11:4] == 8'h00) begin
            reg_rdata <= words[addr[3:2]];
          end else if (addr[11:2] == 10'h004) begin
            reg_rdata <= {24'd0, delay};
          end
        end
      end
    end
  end

endmodule
