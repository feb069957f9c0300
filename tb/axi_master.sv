// AXI4-Lite master with protocol checks on the slave's side of each channel
module axi_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import itm_bench_pkg::*;

  localparam int TIMEOUT = 2000;
  localparam int RESET_SETTLE = 5;

  // responses the master waits for
  bit          want_r;
  bit          want_b;
  int unsigned transfers;
  int unsigned error_count;
  int          address_wait;
  longint      ar_cycle;
  longint      r_first_cycle;
  int          open_transfers;

  // handshakes at the last rising edge, with the response taken there
  bit          aw_fire;
  bit          w_fire;
  bit          ar_fire;
  bit          b_fire;
  bit          r_fire;
  logic [31:0] fire_rdata;
  logic [1:0]  fire_rresp;
  logic [1:0]  fire_bresp;

  // reset ages, in cycles of this clock
  int          axi_reset_age;
  int          core_reset_age;
  int          since_axi_fall;

  bit          show;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
    want_r = 0;
    want_b = 0;
    transfers = 0;
    error_count = 0;
    address_wait = 0;
    ar_cycle = 0;
    r_first_cycle = 0;
    open_transfers = 0;
    axi_reset_age = 0;
    core_reset_age = 0;
    since_axi_fall = 1000;
    show = $test$plusargs("show_axi");
  end

  // The tasks drive and look on falling edges. What happened at a rising edge is recorded
  // by the always block below, which sees the slave's outputs as they were before that edge.
  function automatic bit in_axi_reset();
    return rst_n !== 1'b1;
  endfunction

  // Drop everything when the AXI reset comes, as the protocol asks of a master.
  task automatic quit();
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
    want_r = 0;
    want_b = 0;
  endtask

  // A read. done is 0 when an AXI reset cut it off. With now set, arvalid rises at once
  // instead of at the next falling edge, so it can be high in the first cycle after a reset.
  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit done, input bit now = 0);
    int waited;
    done = 0;
    data = 'x;
    resp = 'x;
    if (!now) begin
      @(negedge clk);
    end
    if (in_axi_reset()) begin
      return;
    end
    arvalid = 1'b1;
    araddr = addr;
    arprot = 3'($urandom);
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (in_axi_reset()) begin
        quit();
        return;
      end
    end while (!ar_fire && waited < TIMEOUT);
    address_wait = waited;
    arvalid = 1'b0;
    araddr = 16'($urandom);
    if (waited >= TIMEOUT) begin
      fail($sformatf("AXI read of %h: arready never came", addr));
      return;
    end
    want_r = 1;
    waited = 0;
    rready = ($urandom_range(3) != 0);
    do begin
      @(negedge clk);
      waited++;
      if (in_axi_reset()) begin
        quit();
        return;
      end
      if (r_fire) begin
        break;
      end
      rready = ($urandom_range(3) != 0);
    end while (waited < TIMEOUT);
    rready = 1'b0;
    want_r = 0;
    if (waited >= TIMEOUT) begin
      fail($sformatf("AXI read of %h: no response", addr));
      return;
    end
    data = fire_rdata;
    resp = fire_rresp;
    done = 1;
    transfers++;
    error_count += (resp != 2'b00);
    if (resp != 2'b00 && data !== 32'h0) begin
      fail($sformatf("AXI read of %h: response %b with data %h, expected 0", addr, resp, data));
    end
  endtask

  // A write with AW and W raised after their own delays, counted in cycles.
  task automatic write(input logic [15:0] addr, input logic [31:0] value, input logic [3:0] strobe,
                       input int aw_delay, input int w_delay, output logic [1:0] resp,
                       output bit done, input bit now = 0);
    int waited;
    bit aw_done;
    bit w_done;
    done = 0;
    resp = 'x;
    if (!now) begin
      @(negedge clk);
    end
    if (in_axi_reset()) begin
      return;
    end
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done) && waited < TIMEOUT) begin
      if (waited == aw_delay) begin
        awvalid = 1'b1;
        awaddr = addr;
        awprot = 3'($urandom);
      end
      if (waited == w_delay) begin
        wvalid = 1'b1;
        wdata = value;
        wstrb = strobe;
      end
      @(negedge clk);
      waited++;
      if (in_axi_reset()) begin
        quit();
        return;
      end
      if (aw_fire) begin
        aw_done = 1;
        address_wait = waited - aw_delay;
        awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done = 1;
        wvalid = 1'b0;
      end
    end
    if (waited >= TIMEOUT) begin
      fail($sformatf("AXI write of %h: address or data never taken", addr));
      quit();
      return;
    end
    want_b = 1;
    waited = 0;
    bready = ($urandom_range(3) != 0);
    do begin
      @(negedge clk);
      waited++;
      if (in_axi_reset()) begin
        quit();
        return;
      end
      if (b_fire) begin
        break;
      end
      bready = ($urandom_range(3) != 0);
    end while (waited < TIMEOUT);
    bready = 1'b0;
    want_b = 0;
    if (waited >= TIMEOUT) begin
      fail($sformatf("AXI write of %h: no response", addr));
      return;
    end
    resp = fire_bresp;
    done = 1;
    transfers++;
    error_count += (resp != 2'b00);
  endtask

  // A write and a read offered in the same cycle: the write goes first, and the read
  // is taken only after the write response has been taken.
  task automatic write_and_read(input logic [15:0] write_addr, input logic [31:0] value,
                                input logic [15:0] read_addr, output logic [31:0] data,
                                output logic [1:0] write_resp, output logic [1:0] read_resp);
    int waited;
    bit aw_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = write_addr;
    wvalid = 1'b1;
    wdata = value;
    wstrb = 4'hf;
    arvalid = 1'b1;
    araddr = read_addr;
    aw_done = 0;
    b_done = 0;
    ar_done = 0;
    r_done = 0;
    waited = 0;
    while (!(b_done && r_done) && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
      if (in_axi_reset()) begin
        quit();
        return;
      end
      if (aw_fire) begin
        aw_done = 1;
        awvalid = 1'b0;
        wvalid = 1'b0;
        want_b = 1;
        bready = 1'b1;
        if (ar_done) begin
          fail("read taken before the write offered with it");
        end
      end
      if (b_fire) begin
        b_done = 1;
        want_b = 0;
        bready = 1'b0;
        write_resp = fire_bresp;
        transfers++;
      end
      if (ar_fire) begin
        ar_done = 1;
        arvalid = 1'b0;
        want_r = 1;
        rready = 1'b1;
        if (!b_done) begin
          fail("read taken before the write response was taken");
        end
      end
      if (r_fire) begin
        r_done = 1;
        want_r = 0;
        rready = 1'b0;
        data = fire_rdata;
        read_resp = fire_rresp;
        transfers++;
      end
    end
    if (!(b_done && r_done)) begin
      fail("write and read offered together did not both complete");
      quit();
    end
  endtask

  // handshakes and protocol checks
  logic        last_rvalid;
  logic        last_rready;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;
  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;

  always @(posedge clk) begin
    if (show) begin
      $display("axi %0d: aw %b/%b %h w %b/%b %h %h b %b/%b %b ar %b/%b %h r %b/%b %h %b", cycle,
               awvalid, awready, awaddr, wvalid, wready, wdata, wstrb, bvalid, bready, bresp,
               arvalid, arready, araddr, rvalid, rready, rdata, rresp);
    end
    axi_reset_age = (rst_n === 1'b1) ? 0 : axi_reset_age + 1;
    since_axi_fall = (axi_reset_age == 1) ? 0 : since_axi_fall + 1;
    core_reset_age = (core_rst_n === 1'b1) ? 0 : core_reset_age + 1;

    aw_fire = awvalid && awready === 1'b1;
    w_fire = wvalid && wready === 1'b1;
    ar_fire = arvalid && arready === 1'b1;
    b_fire = bvalid === 1'b1 && bready;
    r_fire = rvalid === 1'b1 && rready;
    fire_rdata = rdata;
    fire_rresp = rresp;
    fire_bresp = bresp;
    if (ar_fire) begin
      ar_cycle = longint'(cycle);
      r_first_cycle = 0;
    end
    if (rvalid === 1'b1 && r_first_cycle == 0) begin
      r_first_cycle = longint'(cycle);
    end

    if (axi_reset_age >= RESET_SETTLE || core_reset_age >= RESET_SETTLE) begin
      if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0) begin
        fail($sformatf("AXI ready high in reset (aw %b w %b ar %b, AXI reset %0d, core reset %0d)",
                       awready, wready, arready, axi_reset_age, core_reset_age));
      end
    end
    if (axi_reset_age >= RESET_SETTLE && (bvalid !== 1'b0 || rvalid !== 1'b0)) begin
      fail($sformatf("AXI response valid in AXI reset (b %b r %b)", bvalid, rvalid));
    end

    if (axi_reset_age == 0 && core_reset_age == 0 && cycle > 64
        && $isunknown({awready, wready, arready, bvalid, rvalid})) begin
      fail($sformatf("AXI control unknown (aw %b w %b ar %b b %b r %b)", awready, wready, arready, bvalid, rvalid));
    end

    if (axi_reset_age == 0) begin
      // AW and W are taken together and only together
      if (awready !== wready) begin
        fail($sformatf("awready %b differs from wready %b", awready, wready));
      end
      if (awready === 1'b1 && !(awvalid && wvalid)) begin
        fail("awready and wready high without both valids");
      end
      if (arready === 1'b1 && !arvalid) begin
        fail("arready high without arvalid");
      end
      // The slave's own reset starts two cycles after the pin falls, so after a short
      // pulse it may still show the response of the forgotten transfer for a cycle or two.
      if (since_axi_fall > 3) begin
        if (rvalid === 1'b1 && !want_r) begin
          fail($sformatf("read response %h (%b) with no read waiting", rdata, rresp));
        end
        if (bvalid === 1'b1 && !want_b) begin
          fail($sformatf("write response %b with no write waiting", bresp));
        end
        if (last_rvalid === 1'b1 && last_rready !== 1'b1) begin
          if (rvalid !== 1'b1 || rdata !== last_rdata || rresp !== last_rresp) begin
            fail("read response changed before it was taken");
          end
        end
        if (last_bvalid === 1'b1 && last_bready !== 1'b1) begin
          if (bvalid !== 1'b1 || bresp !== last_bresp) begin
            fail("write response changed before it was taken");
          end
        end
      end

      // one transfer at a time: no address taken while a response is owed
      if (b_fire || r_fire) begin
        open_transfers--;
      end
      if (aw_fire || ar_fire) begin
        if (open_transfers != 0) begin
          fail("address taken while an earlier transfer still owes its response");
        end
        open_transfers++;
      end
    end else begin
      open_transfers = 0;
      error_count = 0;
    end

    last_rvalid = (axi_reset_age == 0) ? rvalid : 1'b0;
    last_rready = rready;
    last_rdata = rdata;
    last_rresp = rresp;
    last_bvalid = (axi_reset_age == 0) ? bvalid : 1'b0;
    last_bready = bready;
    last_bresp = bresp;
  end

endmodule
