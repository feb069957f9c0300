// Register hub between the AXI slave on axi_clk and the partitions' register buses on clk.
// The AXI side decodes each access: top registers are answered at once, addresses from 0x6000 up get DECERR, and
// a partition access is handed to the core side, which sends one reg_req and waits for the reg_ack. Only one access
// is in flight at a time, so the acknowledgements of the five partitions are merged by an AND-OR.
module register_hub #(
  parameter int PARTITIONS = 5
) (
  input  logic                             axi_clk,
  input  logic                             axi_rst_n,
  input  logic                             clk,
  input  logic                             rst_n,

  // access from the AXI slave
  input  logic                             access_valid,
  input  logic                             access_write,
  input  logic [15:0]                      access_addr,
  input  logic [31:0]                      access_wdata,
  input  logic [3:0]                       access_wstrb,
  output logic                             response_valid,
  output logic [31:0]                      response_rdata,
  output logic [1:0]                       response_code,

  // top registers
  output logic                             top_write,
  input  logic [31:0]                      top_rdata,
  output logic                             core_ready,

  // partition register buses
  output logic [PARTITIONS-1:0]            partition_req,
  output logic                             partition_write,
  output logic [11:0]                      partition_addr,
  output logic [31:0]                      partition_wdata,
  input  logic [PARTITIONS-1:0]            partition_ack,
  input  logic [PARTITIONS-1:0][31:0]      partition_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Crossing between axi_clk and clk. axi_clk rises on every other rise of clk and the two clocks are timed
  // together, so every path between them is an ordinary single-cycle path of 1.25 ns. No signal that crosses
  // is a pulse: the AXI side holds the request fields from issue until the response, which is longer than two
  // clk cycles, and the core side holds done_tag and done_rdata until it takes the next request. So neither
  // side needs to know which clk edge coincides with an axi_clk edge.
  //
  // Tags. The AXI side numbers a request taken_tag + 1, the core side takes a request whose tag differs from
  // taken_tag, and it reports completion by copying that tag to done_tag. After an AXI reset an access may
  // still be running on the core side. It ends with done_tag equal to the old taken_tag, while the next
  // request carries taken_tag + 1, so the stale acknowledgement is ignored. Two bits keep taken_tag - 1,
  // taken_tag and taken_tag + 1 apart.
  //
  // Core reset. core_ready is low for at least two clk cycles after every core reset, so the AXI side samples
  // it low at least once. It then ends an outstanding request with SLVERR and issues none until core_ready is
  // high again. The core side takes no request while core_ready is low, so a request issued before the AXI
  // side saw the reset is withdrawn before it can be taken.

  // AXI side
  logic                  request_pending;
  logic [1:0]            request_tag;
  logic                  request_write;
  logic [PARTITIONS-1:0] request_select;
  logic [11:0]           request_addr;
  logic [31:0]           request_wdata;

  // core side
  logic                  core_starting;
  logic                  core_busy;
  logic [1:0]            taken_tag;
  logic [1:0]            done_tag;
  logic [31:0]           done_rdata;

  // access decode
  logic [3:0] region;
  logic       region_top;
  logic       region_partition;
  logic       strobe_full;
  logic       issue;
  logic       done;

  assign region = access_addr[15:12];
  assign region_top = region == 4'd0;
  assign region_partition = region >= 4'd1 && region <= 4'(PARTITIONS);
  assign strobe_full = access_wstrb == 4'hF;
  assign done = done_tag == request_tag;

  always_comb begin
    response_valid = 1'b0;
    response_rdata = '0;
    response_code = OKAY;
    issue = 1'b0;
    if (access_valid) begin
      if (!region_top && !region_partition) begin
        response_valid = 1'b1;
        response_code = DECERR;
      end else if (access_write && !strobe_full) begin
        response_valid = 1'b1;
        response_code = SLVERR;
      end else if (region_top) begin
        response_valid = 1'b1;
        response_rdata = top_rdata;
      end else if (!core_ready) begin
        response_valid = 1'b1;
        response_code = SLVERR;
      end else begin
        issue = 1'b1;
      end
    end
    if (request_pending) begin
      if (!core_ready) begin
        response_valid = 1'b1;
        response_code = SLVERR;
      end else if (done) begin
        response_valid = 1'b1;
        response_rdata = done_rdata;
      end
    end
  end

  assign top_write = access_valid && access_write && region_top && strobe_full;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request_pending <= 1'b0;
    end else if (issue) begin
      request_pending <= 1'b1;
    end else if (request_pending && (!core_ready || done)) begin
      request_pending <= 1'b0;
    end
  end

  // request fields
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request_tag <= 2'd0;
      request_write <= 1'b0;
      request_select <= '0;
    end else if (issue) begin
      request_tag <= taken_tag + 2'd1;
      request_write <= access_write;
      for (int p = 0; p < PARTITIONS; p++) begin
        request_select[p] <= region == 4'(p + 1);
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (issue) begin
      request_addr <= access_addr[11:0];
      request_wdata <= access_wdata;
    end
  end

  // core side
  logic take;
  logic ack;
  logic [31:0] ack_rdata;

  assign take = core_ready && !core_busy && request_pending && request_tag != taken_tag;

  // ack merge
  always_comb begin
    ack = |partition_ack;
    ack_rdata = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      ack_rdata = ack_rdata | (partition_rdata[p] & {32{partition_ack[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_starting <= 1'b0;
      core_ready <= 1'b0;
      core_busy <= 1'b0;
      taken_tag <= 2'd0;
      done_tag <= 2'd0;
      partition_req <= '0;
    end else begin
      core_starting <= 1'b1;
      core_ready <= core_starting;
      partition_req <= take ? request_select : '0;
      if (take) begin
        core_busy <= 1'b1;
        taken_tag <= request_tag;
      end else if (core_busy && ack) begin
        core_busy <= 1'b0;
        done_tag <= taken_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_busy && ack) begin
      done_rdata <= ack_rdata;
    end
  end

  // The request fields go to the stations straight from the AXI side. It changes them only when it issues
  // a request, which is at least three axi_clk cycles after the core side took the previous one, so they are
  // steady when a station takes them with the partition_req pulse.
  assign partition_write = request_write;
  assign partition_addr = request_addr;
  assign partition_wdata = request_wdata;

endmodule
