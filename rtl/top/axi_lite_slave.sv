// AXI4-Lite slave that turns one transfer at a time into an access for the register hub.
// The readies are registers: once the valids have been seen and the slave is free, the ready goes high for one
// cycle, and the master must still be presenting the valids then. AW and W share one ready, so a write is taken
// only when both channels are valid. The slave stays busy from the handshake until its B or R response is taken.
module axi_lite_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // write address and data
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,

  // write response
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,

  // read address
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,

  // read data
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // access to the register hub
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic [1:0]  response_code
);

  logic write_ready;
  logic read_ready;
  logic busy;

  logic write_handshake;
  logic read_handshake;
  logic response_taken;
  logic free;
  logic start_write;
  logic start_read;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  assign write_handshake = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_handshake = read_ready && s_axi_arvalid;
  assign response_taken = (s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready);

  // next transfer, writes first
  assign free = enable && !busy && !write_ready && !read_ready;
  assign start_write = free && s_axi_awvalid && s_axi_wvalid;
  assign start_read = free && s_axi_arvalid && !(s_axi_awvalid && s_axi_wvalid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      busy <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      write_ready <= start_write;
      read_ready <= start_read;
      access_valid <= write_handshake || read_handshake;
      if (write_handshake || read_handshake) begin
        busy <= 1'b1;
      end else if (response_taken) begin
        busy <= 1'b0;
      end
    end
  end

  // access fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wstrb <= '0;
    end else if (write_handshake) begin
      access_write <= 1'b1;
      access_addr <= s_axi_awaddr;
      access_wstrb <= s_axi_wstrb;
    end else if (read_handshake) begin
      access_write <= 1'b0;
      access_addr <= s_axi_araddr;
    end
  end

  always_ff @(posedge clk) begin
    if (write_handshake) begin
      access_wdata <= s_axi_wdata;
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= 2'b00;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= 2'b00;
      s_axi_rdata <= '0;
    end else begin
      if (response_valid && access_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (response_valid && !access_write) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
      if (response_valid && access_write) begin
        s_axi_bresp <= response_code;
      end
      if (response_valid && !access_write) begin
        s_axi_rresp <= response_code;
        s_axi_rdata <= response_rdata;
      end
    end
  end

endmodule
