// Register path of the top: AXI slave, register hub, stations and resets, with partition stand-ins.
// With REAL_DISTRIBUTOR defined, the distributor is the real one and its CTRL register stands in for the
// stand-in's words.
`timescale 1ps/1ps

module tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam int TIMEOUT = 400;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  logic [39:0] scan_out;
  logic [3:0]  line_ready;
  logic [7:0]  plane_valid;
  logic [7:0]  plane_first;
  logic [7:0][127:0] plane_data;

  int errors;
  int handshake_cycles;

  // clk at 1.25 ns; axi_clk toggles on every rise of clk, so its rises coincide with every other rise of clk
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #625;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #625;
      clk = 1'b0;
    end
  end

  vervain_itm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .line0_valid   (1'b0),
    .line0_first   (1'b0),
    .line0_data    ('0),
    .line0_ready   (line_ready[0]),
    .line1_valid   (1'b0),
    .line1_first   (1'b0),
    .line1_data    ('0),
    .line1_ready   (line_ready[1]),
    .line2_valid   (1'b0),
    .line2_first   (1'b0),
    .line2_data    ('0),
    .line2_ready   (line_ready[2]),
    .line3_valid   (1'b0),
    .line3_first   (1'b0),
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

  // checks at every edge

  logic       readies;
  logic [2:0] core_reset_last;
  logic [3:0] core_reset_history;
  logic       axi_reset_last;

  assign readies = s_axi_awready || s_axi_wready || s_axi_arready;

  // A ready may lag the start of a core reset by two clk cycles, and must stay low for three clk cycles after
  // the partitions leave reset. Oldest sample on the left.
  assign core_reset_history = {core_reset_last, dut.u_slice0.rst_n};

  always @(posedge clk) begin
    core_reset_last <= core_reset_history[2:0];
    if (readies && !(core_reset_history == 4'b1111 || core_reset_history == 4'b1110
                     || core_reset_history == 4'b1100 || core_reset_history == 4'b1000)) begin
      $error("AXI ready high during or right after a core reset (history %b)", core_reset_history);
      errors++;
    end
    if (dut.u_slice1.rst_n !== dut.u_slice0.rst_n || dut.u_slice2.rst_n !== dut.u_slice0.rst_n
        || dut.u_slice3.rst_n !== dut.u_slice0.rst_n || dut.u_distributor.rst_n !== dut.u_slice0.rst_n) begin
      $error("the partitions' resets differ");
      errors++;
    end
  end

  always @(posedge axi_clk) begin
    axi_reset_last <= dut.axi_reset_n;
    if (readies && axi_reset_last !== 1'b1) begin
      $error("AXI ready high during or right after an AXI reset");
      errors++;
    end
    if (s_axi_awready !== s_axi_wready) begin
      $error("awready and wready differ");
      errors++;
    end
    if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
      $error("awready high without both awvalid and wvalid");
      errors++;
    end
  end

  // AXI master

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int w_lead, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    int cycle;
    aw_done = 0;
    w_done = 0;
    cycle = 0;
    // w_lead > 0 presents W that many cycles before AW, w_lead < 0 after it
    while (!aw_done || !w_done) begin
      @(negedge axi_clk);
      s_axi_awvalid = !aw_done && cycle >= w_lead;
      s_axi_awaddr = addr;
      s_axi_wvalid = !w_done && cycle >= -w_lead;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1;
      end
      if (aw_done != w_done) begin
        $error("write %h: AW and W taken in different cycles", addr);
        errors++;
      end
      cycle++;
      if (cycle > TIMEOUT) begin
        $fatal(1, "write %h: no handshake", addr);
      end
    end
    handshake_cycles = cycle;
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    cycle = 0;
    do begin
      @(posedge axi_clk);
      cycle++;
      if (cycle > TIMEOUT) begin
        $fatal(1, "write %h: no response", addr);
      end
    end while (!s_axi_bvalid);
    resp = s_axi_bresp;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int cycle;
    cycle = 0;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    do begin
      @(posedge axi_clk);
      cycle++;
      if (cycle > TIMEOUT) begin
        $fatal(1, "read %h: no handshake", addr);
      end
    end while (!s_axi_arready);
    handshake_cycles = cycle;
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    cycle = 0;
    do begin
      @(posedge axi_clk);
      cycle++;
      if (cycle > TIMEOUT) begin
        $fatal(1, "read %h: no response", addr);
      end
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    resp = s_axi_rresp;
  endtask

  task automatic write_expect(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, 0, resp);
    if (resp !== expected) begin
      $error("write %h: response %b, expected %b", addr, resp, expected);
      errors++;
    end
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    $display("%0t read %h %h %b", $time, addr, data, resp);
    if (resp !== expected || (expected == OKAY && data !== expected_data)) begin
      $error("read %h: %h response %b, expected %h response %b", addr, data, resp, expected_data, expected);
      errors++;
    end
  endtask

  // readies must come within 16 axi_clk cycles of the end of a reset
  task automatic check_prompt(input string reset_name);
    if (handshake_cycles > 16) begin
      $error("first access after the %s took %0d cycles to be accepted", reset_name, handshake_cycles);
      errors++;
    end
  endtask

  task automatic master_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  function automatic logic [31:0] pattern(input int partition, input int word);
    return 32'hC0DE_0000 | (partition << 8) | word;
  endfunction

  function automatic logic [15:0] base(input int partition);
    return 16'(16'h1000 * (partition + 1));
  endfunction

  int partition_requests;

  initial partition_requests = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      if (dut.reg_req[p] === 1'b1) begin
        partition_requests++;
      end
    end
  end

  // distributor word as stored: the real distributor keeps CTRL[7:0]
  function automatic logic [31:0] distributor_word(input logic [31:0] value);
`ifdef REAL_DISTRIBUTOR
    return value & 32'h0000_00FF;
`else
    return value;
`endif
  endfunction

  function automatic int partition_words(input int partition);
`ifdef REAL_DISTRIBUTOR
    return partition < 4 ? 4 : 1;
`else
    return 4;
`endif
  endfunction

  // stale acknowledgement after an AXI reset
  logic stale_wait;
  bit   stale_seen;

  always @(posedge clk) begin
    if (stale_wait && dut.hub_ack[1]) begin
      stale_seen <= dut.u_register_hub.request_pending;
      stale_wait <= 1'b0;
    end
  end

  initial begin
    #5ms;
    $fatal(1, "vervain_itm register path: time-out");
  end

  // test sequence

  initial begin
    logic [1:0]  resp;
    logic [31:0] data;
    int          requests;

    errors = 0;
    stale_wait = 1'b0;
    stale_seen = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    master_idle();
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    // both resets, then a read in the first cycle after they end
    repeat (12) @(posedge clk);
    #300;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    read_expect(16'h0000, 32'h5649_5431, OKAY);
    check_prompt("power-up resets");

    // top registers
    read_expect(16'h0004, 32'h0, OKAY);
    write_expect(16'h0004, 32'hA5A5_0001, OKAY);
    read_expect(16'h0004, 32'hA5A5_0001, OKAY);
    write_expect(16'h0008, 32'h1234_5678, OKAY);
    read_expect(16'h0008, 32'h0, OKAY);
    read_expect(16'h000C, 32'h0, OKAY);
    read_expect(16'h0FFC, 32'h0, OKAY);

    // every partition region, at the stand-ins' acknowledgement delays of 2, 3 and 4 cycles
    write_expect(base(3) + 16'h010, 32'd3, OKAY);
`ifndef REAL_DISTRIBUTOR
    write_expect(base(4) + 16'h010, 32'd2, OKAY);
`else
    read_expect(base(4), 32'h0000_00FF, OKAY);
`endif
    for (int p = 0; p < 5; p++) begin
      for (int w = 0; w < partition_words(p); w++) begin
        write_expect(base(p) + 16'(4 * w), pattern(p, w), OKAY);
      end
    end
    for (int p = 0; p < 5; p++) begin
      for (int w = 0; w < partition_words(p); w++) begin
        read_expect(base(p) + 16'(4 * w), p == 4 ? distributor_word(pattern(p, w)) : pattern(p, w), OKAY);
      end
    end
    read_expect(base(3) + 16'h010, 32'd3, OKAY);
`ifndef REAL_DISTRIBUTOR
    read_expect(base(4) + 16'h010, 32'd2, OKAY);
`endif
    read_expect(base(4) + 16'hFFC, 32'h0, OKAY);

    // decode errors leave the partitions untouched
    requests = partition_requests;
    read_expect(16'h6000, 32'h0, DECERR);
    read_expect(16'hFFFC, 32'h0, DECERR);
    write_expect(16'h7004, 32'hDEAD_0001, DECERR);
    write_expect(16'hF000, 32'hDEAD_0002, DECERR);
    if (partition_requests != requests) begin
      $error("a decode error reached a partition");
      errors++;
    end
    read_expect(16'h000C, 32'd4, OKAY);

    // partial strobes are refused
    axi_write(base(1), 32'hDEAD_0003, 4'h3, 0, resp);
    if (resp !== SLVERR) begin
      $error("partial strobe: response %b", resp);
      errors++;
    end
    read_expect(base(1), pattern(1, 0), OKAY);
    read_expect(16'h000C, 32'd5, OKAY);

    // AW and W in different cycles
    axi_write(base(2) + 16'h004, 32'h0A0A_0001, 4'hF, -3, resp);
    if (resp !== OKAY) begin
      $error("W after AW: response %b", resp);
      errors++;
    end
    axi_write(base(2) + 16'h008, 32'h0A0A_0002, 4'hF, 4, resp);
    if (resp !== OKAY) begin
      $error("AW after W: response %b", resp);
      errors++;
    end
    axi_write(16'h0004, 32'h0A0A_0003, 4'hF, 1, resp);
    read_expect(base(2) + 16'h004, 32'h0A0A_0001, OKAY);
    read_expect(base(2) + 16'h008, 32'h0A0A_0002, OKAY);
    read_expect(16'h0004, 32'h0A0A_0003, OKAY);

    // a write and a read offered together: the write goes first
    fork
      write_expect(base(0) + 16'h00C, 32'h0E0E_0001, OKAY);
      read_expect(base(0) + 16'h00C, 32'h0E0E_0001, OKAY);
    join

    // core reset alone while a slice read is outstanding
    write_expect(base(2) + 16'h010, 32'd40, OKAY);
    fork
      begin
        axi_read(base(2), data, resp);
        if (resp !== SLVERR) begin
          $error("read cut by a core reset: response %b", resp);
          errors++;
        end
      end
      begin
        @(posedge clk iff dut.reg_req[2]);
        #200;
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        #200;
        rst_n = 1'b1;
      end
    join_any
    @(posedge rst_n);
    write_expect(base(2) + 16'h004, 32'h0B0B_0001, OKAY);
    check_prompt("core reset");
    read_expect(base(2) + 16'h004, 32'h0B0B_0001, OKAY);
    read_expect(base(2), 32'h0, OKAY);
    read_expect(base(0), 32'h0, OKAY);
    read_expect(16'h0008, 32'd1, OKAY);
    read_expect(16'h0004, 32'h0A0A_0003, OKAY);

    // AXI reset alone with an acknowledgement in flight, at both phases of the acknowledgement against axi_clk
    for (int delay = 30; delay <= 31; delay++) begin
      stale_seen = 1'b0;
      write_expect(base(1), 32'h0C0C_0001, OKAY);
      write_expect(base(1) + 16'h004, 32'h0C0C_0002, OKAY);
      write_expect(base(1) + 16'h010, delay, OKAY);
      fork
        begin
          axi_read(base(1), data, resp);
          $error("read across an AXI reset was answered");
          errors++;
        end
        begin
          @(posedge clk iff dut.reg_req[1]);
          stale_wait = 1'b1;
          #200;
          axi_rst_n = 1'b0;
          repeat (2) @(posedge axi_clk);
        end
      join_any
      disable fork;
      master_idle();
      repeat (4) @(posedge clk);
      #200;
      axi_rst_n = 1'b1;
      read_expect(base(1) + 16'h004, 32'h0C0C_0002, OKAY);
      check_prompt("AXI reset");
      if (!stale_seen) begin
        $error("the stale acknowledgement did not meet a waiting request");
        errors++;
      end
      read_expect(base(1), 32'h0C0C_0001, OKAY);
      read_expect(16'h0004, 32'h0, OKAY);
      read_expect(16'h0008, 32'h0, OKAY);
      read_expect(16'h000C, 32'h0, OKAY);
    end

    // core reset in the middle of an AXI reset
    write_expect(base(1) + 16'h010, 32'd4, OKAY);
    axi_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #100;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #100;
    axi_rst_n = 1'b1;
    repeat (7) @(posedge clk);
    #100;
    rst_n = 1'b1;
    write_expect(base(4), 32'h0D0D_0001, OKAY);
    check_prompt("overlapping resets");
    read_expect(base(4), distributor_word(32'h0D0D_0001), OKAY);
    read_expect(base(1) + 16'h010, 32'd4, OKAY);

    repeat (20) @(posedge clk);
    if (errors != 0) begin
      $fatal(1, "vervain_itm register path: %0d errors", errors);
    end
    $display("vervain_itm register path: pass");
    $finish;
  end

endmodule
