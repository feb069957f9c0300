// Top registers on axi_clk
module top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        core_ready,
  input  logic        error_response
);

  localparam logic [31:0] ID = 32'h5649_5431;

  logic [31:0] scratch;
  logic [31:0] core_resets;
  logic [31:0] axi_errors;
  logic        core_ready_axi;
  logic        core_ready_last;
  logic        error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
      core_resets <= '0;
      axi_errors <= '0;
      core_ready_axi <= 1'b0;
      core_ready_last <= 1'b0;
      error_seen <= 1'b0;
    end else begin
      core_ready_axi <= core_ready;
      core_ready_last <= core_ready_axi;
      error_seen <= error_response;
      if (write && addr[11:2] == 10'h001) begin
        scratch <= wdata;
      end
      if (core_ready_last && !core_ready_axi) begin
        core_resets <= core_resets + 32'd1;
      end
      if (error_seen) begin
        axi_errors <= axi_errors + 32'd1;
      end
    end
  end

  // read mux
  always_comb begin
    case (addr[11:2])
      10'h000: rdata = ID;
      10'h001: rdata = scratch;
      10'h002: rdata = core_resets;
      10'h003: rdata = axi_errors;
      default: rdata = '0;
    endcase
  end

endmodule
