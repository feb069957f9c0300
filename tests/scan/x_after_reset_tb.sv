// Control outputs of the top known after reset, on the RTL or a netlist, from an all-X start
`timescale 1ns/1ps
module tb;

  import itm_pkg::*;

  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES = 200;
  localparam int TIMEOUT_CYCLES = 200;

  logic clk;
  logic axi_clk;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  logic line_valid [4];
  logic line_first [4];
  wire line_ready [4];
  wire plane_valid [8];
  wire plane_first [8];
  wire [127:0] plane_data [8];

  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  // clk at 1.25 ns; axi_clk rises on every other rise of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.625 clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.625 clk = 1'b0;
    end
  end

  initial begin
    for (int s = 0; s < 4; s++) begin
      line_valid[s] = 1'b0;
      line_first[s] = 1'b0;
    end
  end

  vervain_itm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .line0_valid   (line_valid[0]),
    .line0_first   (line_first[0]),
    .line0_data    ('0),
    .line0_ready   (line_ready[0]),
    .line1_valid   (line_valid[1]),
    .line1_first   (line_first[1]),
    .line1_data    ('0),
    .line1_ready   (line_ready[1]),
    .line2_valid   (line_valid[2]),
    .line2_first   (line_first[2]),
    .line2_data    ('0),
    .line2_ready   (line_ready[2]),
    .line3_valid   (line_valid[3]),
    .line3_first   (line_first[3]),
    .line3_data    ('0),
    .line3_ready   (line_ready[3]),
    .plane0_valid  (plane_valid[0]),
    .plane0_first  (plane_first[0]),
    .plane0_data   (plane_data[0]),
    .plane0_status ('0),
    .plane1_valid  (plane_valid[1]),
    .plane1_first  (plane_first[1]),
    .plane1_data   (plane_data[1]),
    .plane1_status ('0),
    .plane2_valid  (plane_valid[2]),
    .plane2_first  (plane_first[2]),
    .plane2_data   (plane_data[2]),
    .plane2_status ('0),
    .plane3_valid  (plane_valid[3]),
    .plane3_first  (plane_first[3]),
    .plane3_data   (plane_data[3]),
    .plane3_status ('0),
    .plane4_valid  (plane_valid[4]),
    .plane4_first  (plane_first[4]),
    .plane4_data   (plane_data[4]),
    .plane4_status ('0),
    .plane5_valid  (plane_valid[5]),
    .plane5_first  (plane_first[5]),
    .plane5_data   (plane_data[5]),
    .plane5_status ('0),
    .plane6_valid  (plane_valid[6]),
    .plane6_first  (plane_first[6]),
    .plane6_data   (plane_data[6]),
    .plane6_status ('0),
    .plane7_valid  (plane_valid[7]),
    .plane7_first  (plane_first[7]),
    .plane7_data   (plane_data[7]),
    .plane7_status ('0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // Control outputs, sampled on every falling edge of clk once the resets are released
  logic checking = 1'b0;
  int unknown = 0;

  always @(negedge clk) begin
    if (checking) begin
      for (int s = 0; s < 4; s++) begin
        if ($isunknown(line_ready[s])) begin
          report_unknown($sformatf("line%0d_ready", s), line_ready[s]);
        end
      end
      for (int p = 0; p < 8; p++) begin
        if ($isunknown({plane_valid[p], plane_first[p]})) begin
          report_unknown($sformatf("plane%0d_valid, plane%0d_first", p, p), {plane_valid[p], plane_first[p]});
        end
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
        report_unknown("s_axi awready, wready, bvalid, arready, rvalid",
                       {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid});
      end
      if ($isunknown({s_axi_bresp, s_axi_rresp})) begin
        report_unknown("s_axi bresp, rresp", {s_axi_bresp, s_axi_rresp});
      end
    end
  end

  task automatic report_unknown(string name, logic [7:0] value);
    if (unknown < 20) begin
      $display("x after reset: %0t ps: %s = %b", $time, name, value);
    end
    unknown++;
  endtask

  // Handshakes are judged on the falling edge and take place on the next rising one
  task automatic wait_high(ref logic signal, input string what);
    int cycles = 0;
    while (signal !== 1'b1) begin
      @(negedge axi_clk);
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        $error("x after reset: fail, no %s after %0d cycles", what, TIMEOUT_CYCLES);
        $finish;
      end
    end
  endtask

  logic awready_seen;
  logic bvalid_seen;
  logic arready_seen;
  logic rvalid_seen;
  always_comb awready_seen = s_axi_awready && s_axi_wready;
  always_comb bvalid_seen = s_axi_bvalid;
  always_comb arready_seen = s_axi_arready;
  always_comb rvalid_seen = s_axi_rvalid;

  initial begin
    // Both resets together, then idle with the response channels not ready, so
    // that a response register without a reset keeps its unknown value.
    repeat (RESET_CYCLES) @(negedge axi_clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(negedge axi_clk);

    // One write of SCRATCH and one read of ID
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 16'h0004;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h1234_5678;
    s_axi_wstrb = 4'hf;
    wait_high(awready_seen, "awready");
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    wait_high(bvalid_seen, "bvalid");
    @(negedge axi_clk);
    s_axi_bready = 1'b0;

    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h0000;
    wait_high(arready_seen, "arready");
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    wait_high(rvalid_seen, "rvalid");
    if (s_axi_rdata !== 32'h5649_5431 || s_axi_rresp !== 2'b00) begin
      $error("x after reset: fail, ID read gave %h with response %b", s_axi_rdata, s_axi_rresp);
    end
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
    repeat (20) @(negedge axi_clk);

    if (unknown != 0) begin
      $error("x after reset: fail, %0d unknown control outputs seen after reset", unknown);
    end else begin
      $display("x after reset: pass, every control output known from the release of reset on");
    end
    $finish;
  end

endmodule
