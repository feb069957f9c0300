// Fixed latencies of vervain_itm, measured by probing registers inside the design
module latency_tb;

  import itm_bench_pkg::*;

  localparam int CELL_BOUND = 8;
  localparam int BACKLOG_BOUND = 4;

  real          period_ns;
  realtime      half_period;
  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         reset_window;
  int           core_epoch;

  logic [48:0]  scan_out;
  logic [3:0]   line_valid;
  logic [3:0]   line_first;
  logic [255:0] line_data [4];
  logic [3:0]   line_ready;
  logic [7:0]   plane_valid;
  logic [7:0]   plane_first;
  logic [127:0] plane_data [8];
  logic [31:0]  plane_status [8];
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  vervain_itm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (49'd0),
    .scan_out      (scan_out),
    .line0_valid   (line_valid[0]),
    .line0_first   (line_first[0]),
    .line0_data    (line_data[0]),
    .line0_ready   (line_ready[0]),
    .line1_valid   (line_valid[1]),
    .line1_first   (line_first[1]),
    .line1_data    (line_data[1]),
    .line1_ready   (line_ready[1]),
    .line2_valid   (line_valid[2]),
    .line2_first   (line_first[2]),
    .line2_data    (line_data[2]),
    .line2_ready   (line_ready[2]),
    .line3_valid   (line_valid[3]),
    .line3_first   (line_first[3]),
    .line3_data    (line_data[3]),
    .line3_ready   (line_ready[3]),
    .plane0_valid  (plane_valid[0]),
    .plane0_first  (plane_first[0]),
    .plane0_data   (plane_data[0]),
    .plane0_status (plane_status[0]),
    .plane1_valid  (plane_valid[1]),
    .plane1_first  (plane_first[1]),
    .plane1_data   (plane_data[1]),
    .plane1_status (plane_status[1]),
    .plane2_valid  (plane_valid[2]),
    .plane2_first  (plane_first[2]),
    .plane2_data   (plane_data[2]),
    .plane2_status (plane_status[2]),
    .plane3_valid  (plane_valid[3]),
    .plane3_first  (plane_first[3]),
    .plane3_data   (plane_data[3]),
    .plane3_status (plane_status[3]),
    .plane4_valid  (plane_valid[4]),
    .plane4_first  (plane_first[4]),
    .plane4_data   (plane_data[4]),
    .plane4_status (plane_status[4]),
    .plane5_valid  (plane_valid[5]),
    .plane5_first  (plane_first[5]),
    .plane5_data   (plane_data[5]),
    .plane5_status (plane_status[5]),
    .plane6_valid  (plane_valid[6]),
    .plane6_first  (plane_first[6]),
    .plane6_data   (plane_data[6]),
    .plane6_status (plane_status[6]),
    .plane7_valid  (plane_valid[7]),
    .plane7_first  (plane_first[7]),
    .plane7_data   (plane_data[7]),
    .plane7_status (plane_status[7]),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  line_source #(.SLICE(0)) line0 (.clk(clk), .ready(line_ready[0]), .epoch(core_epoch),
    .valid(line_valid[0]), .first(line_first[0]), .data(line_data[0]));
  line_source #(.SLICE(1)) line1 (.clk(clk), .ready(line_ready[1]), .epoch(core_epoch),
    .valid(line_valid[1]), .first(line_first[1]), .data(line_data[1]));
  line_source #(.SLICE(2)) line2 (.clk(clk), .ready(line_ready[2]), .epoch(core_epoch),
    .valid(line_valid[2]), .first(line_first[2]), .data(line_data[2]));
  line_source #(.SLICE(3)) line3 (.clk(clk), .ready(line_ready[3]), .epoch(core_epoch),
    .valid(line_valid[3]), .first(line_first[3]), .data(line_data[3]));

  plane_model #(.PLANE(0)) plane0 (.clk(clk), .reset_window(reset_window), .link_valid(plane_valid[0]),
    .link_first(plane_first[0]), .link_data(plane_data[0]), .status(plane_status[0]));
  plane_model #(.PLANE(1)) plane1 (.clk(clk), .reset_window(reset_window), .link_valid(plane_valid[1]),
    .link_first(plane_first[1]), .link_data(plane_data[1]), .status(plane_status[1]));
  plane_model #(.PLANE(2)) plane2 (.clk(clk), .reset_window(reset_window), .link_valid(plane_valid[2]),
    .link_first(plane_first[2]), .link_data(plane_data[2]), .status(plane_status[2]));
  plane_model #(.PLANE(3)) plane3 (.clk(clk), .reset_window(reset_window), .link_valid(plane_valid[3]),
    .link_first(plane_first[3]), .link_data(plane_data[3]), .status(plane_status[3]));
  plane_model #(.PLANE(4)) plane4 (.clk(clk), .reset_window(reset_window), .link_valid(plane_valid[4]),
    .link_first(plane_first[4]), .link_data(plane_data[4]), .status(plane_status[4]));
  plane_model #(.PLANE(5)) plane5 (.clk(clk), .reset_window(reset_window), .link_valid(plane_valid[5]),
    .link_first(plane_first[5]), .link_data(plane_data[5]), .status(plane_status[5]));
  plane_model #(.PLANE(6)) plane6 (.clk(clk), .reset_window(reset_window), .link_valid(plane_valid[6]),
    .link_first(plane_first[6]), .link_data(plane_data[6]), .status(plane_status[6]));
  plane_model #(.PLANE(7)) plane7 (.clk(clk), .reset_window(reset_window), .link_valid(plane_valid[7]),
    .link_first(plane_first[7]), .link_data(plane_data[7]), .status(plane_status[7]));

  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    half_period = period_ns * 1ns / 2.0;
    forever begin
      #(half_period);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_period);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    core_held = rst_n !== 1'b1;
  end

  // probes: each slice's output register and backlog port register
  logic [3:0]   probe_cell_start;
  logic [3:0]   probe_cell_pad;
  logic [2:0]   probe_cell_slot [4];
  logic [127:0] probe_backlog [4];
  logic [127:0] probe_bitmap [8];
  logic [127:0] probe_slice_backlog [4];

  assign probe_cell_start[0] = dut.u_slice0.cell_valid & dut.u_slice0.cell_first;
  assign probe_cell_start[1] = dut.u_slice1.cell_valid & dut.u_slice1.cell_first;
  assign probe_cell_start[2] = dut.u_slice2.cell_valid & dut.u_slice2.cell_first;
  assign probe_cell_start[3] = dut.u_slice3.cell_valid & dut.u_slice3.cell_first;
  assign probe_cell_pad[0] = dut.u_slice0.cell_pad;
  assign probe_cell_pad[1] = dut.u_slice1.cell_pad;
  assign probe_cell_pad[2] = dut.u_slice2.cell_pad;
  assign probe_cell_pad[3] = dut.u_slice3.cell_pad;
  assign probe_cell_slot[0] = dut.u_slice0.cell_data[10:8];
  assign probe_cell_slot[1] = dut.u_slice1.cell_data[10:8];
  assign probe_cell_slot[2] = dut.u_slice2.cell_data[10:8];
  assign probe_cell_slot[3] = dut.u_slice3.cell_data[10:8];
  assign probe_backlog[0] = dut.u_slice0.backlog_q;
  assign probe_backlog[1] = dut.u_slice1.backlog_q;
  assign probe_backlog[2] = dut.u_slice2.backlog_q;
  assign probe_backlog[3] = dut.u_slice3.backlog_q;
  assign probe_slice_backlog[0] = dut.u_distributor.slice0_backlog;
  assign probe_slice_backlog[1] = dut.u_distributor.slice1_backlog;
  assign probe_slice_backlog[2] = dut.u_distributor.slice2_backlog;
  assign probe_slice_backlog[3] = dut.u_distributor.slice3_backlog;
  for (genvar p = 0; p < PLANES; p++) begin : g_bitmap
    assign probe_bitmap[p] = dut.u_distributor.bitmap[p];
  end

  // cell latency: slice output register to link output register, per plane in order
  longint unsigned sent_cycle [PLANES][$];
  int              cell_worst;
  int              cell_best;
  int              cells_measured;
  int              cell_by_pair [SLICES][PLANES];

  always @(posedge clk) begin
    longint unsigned started;
    int latency;
    for (int s = 0; s < SLICES; s++) begin
      if (probe_cell_start[s] === 1'b1) begin
        sent_cycle[probe_cell_slot[s]].push_back({cycle[61:0], 2'(s)});
      end
    end
    for (int p = 0; p < PLANES; p++) begin
      if (plane_valid[p] === 1'b1 && plane_first[p] === 1'b1) begin
        if (sent_cycle[p].size() == 0) begin
          fail($sformatf("plane %0d sent a cell that no slice had sent", p));
        end else begin
          started = sent_cycle[p].pop_front();
          latency = int'(cycle - (started >> 2));
          cell_by_pair[started[1:0]][p] = latency;
          cells_measured++;
          if (latency > cell_worst) begin
            cell_worst = latency;
          end
          if (latency < cell_best) begin
            cell_best = latency;
          end
        end
      end
    end
  end

  // backlog latency: word at the status pin in cycle t, then the cycles until each register holds it
  task automatic measure_backlog(input int plane, input int port, output int to_bitmap,
                                 output int to_port [SLICES], output int to_select [SLICES]);
    longint unsigned at_pin;
    int waited;
    bit done;
    at_pin = 0;
    to_bitmap = -1;
    for (int s = 0; s < SLICES; s++) begin
      to_port[s] = -1;
      to_select[s] = -1;
    end
    plane_backlog[plane][port] = 1'b1;
    waited = 0;
    done = 0;
    while (!done && waited < 100) begin
      @(posedge clk);
      waited++;
      // values seen here are those of the cycle that this edge ends
      if (at_pin == 0 && plane_status[plane][31] && int'(plane_status[plane][30:28]) == port / 16
          && plane_status[plane][port % 16]) begin
        at_pin = cycle;
      end
      if (at_pin != 0) begin
        if (to_bitmap < 0 && probe_bitmap[plane][port]) begin
          to_bitmap = int'(cycle - at_pin);
        end
        done = 1;
        for (int s = 0; s < SLICES; s++) begin
          if (to_port[s] < 0 && probe_slice_backlog[s][port]) begin
            to_port[s] = int'(cycle - at_pin);
          end
          if (to_select[s] < 0 && probe_backlog[s][port]) begin
            to_select[s] = int'(cycle - at_pin);
          end
          done &= to_select[s] >= 0;
        end
      end
    end
    plane_backlog[plane][port] = 1'b0;
    repeat (30) @(posedge clk);
  endtask

  initial begin
    int to_bitmap;
    int to_port [SLICES];
    int to_select [SLICES];
    int backlog_worst;
    int backlog_best;
    int port;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    reset_window = 1'b1;
    core_epoch = 0;
    cycle = 0;
    errors = 0;
    cell_worst = 0;
    cell_best = 1000;
    cells_measured = 0;
    board = new();
    planes_default();
    lines_default();
    for (int p = 0; p < PLANES; p++) begin
      plane_invalid_percent[p] = 0;
    end

    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    reset_window = 1'b0;
    while (plane_waiting[0] || plane_waiting[1] || plane_waiting[2] || plane_waiting[3]
           || plane_waiting[4] || plane_waiting[5] || plane_waiting[6] || plane_waiting[7]) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);

    // One cell at a time per line, far apart, so every plane FIFO is empty and every
    // link holds credit when a frame arrives.
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        push_cells(s, 7'(round * 20 + s), 1);
        push_idle(s, 160);
      end
      repeat (170) @(posedge clk);
    end
    repeat (200) @(posedge clk);

    // backlog, through every plane and into every slice
    backlog_worst = 0;
    backlog_best = 1000;
    for (int p = 0; p < PLANES; p++) begin
      port = 16 * p + (3 * p + 1) % 16;
      measure_backlog(p, port, to_bitmap, to_port, to_select);
      for (int s = 0; s < SLICES; s++) begin
        if (to_select[s] < 0) begin
          fail($sformatf("backlog bit %0d from plane %0d never reached slice %0d", port, p, s));
        end else begin
          if (to_select[s] > backlog_worst) begin
            backlog_worst = to_select[s];
          end
          if (to_select[s] < backlog_best) begin
            backlog_best = to_select[s];
          end
        end
      end
      $display("backlog plane %0d port %3d: bitmap %0d, slice port %0d %0d %0d %0d, select register %0d %0d %0d %0d",
               p, port, to_bitmap, to_port[0], to_port[1], to_port[2], to_port[3],
               to_select[0], to_select[1], to_select[2], to_select[3]);
    end

    for (int s = 0; s < SLICES; s++) begin
      $display("cell slice %0d to planes 0-7: %0d %0d %0d %0d %0d %0d %0d %0d", s,
               cell_by_pair[s][0], cell_by_pair[s][1], cell_by_pair[s][2], cell_by_pair[s][3],
               cell_by_pair[s][4], cell_by_pair[s][5], cell_by_pair[s][6], cell_by_pair[s][7]);
    end
    if (cells_measured < SLICES * PLANES) begin
      fail($sformatf("only %0d cells measured", cells_measured));
    end
    board.report_left();
    $display("LATENCY cell %0d cycles (bound %0d, least %0d, %0d cells)", cell_worst, CELL_BOUND, cell_best, cells_measured);
    $display("LATENCY backlog %0d cycles (bound %0d, least %0d)", backlog_worst, BACKLOG_BOUND, backlog_best);
    if (cell_worst > CELL_BOUND) begin
      fail("cell latency over its bound");
    end
    if (backlog_worst > BACKLOG_BOUND) begin
      fail("backlog latency over its bound");
    end
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400us);
    fail("watchdog");
    $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

endmodule
