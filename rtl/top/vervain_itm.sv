// Vervain-ITM subsystem top: four port slices and the distributor, the AXI4-Lite register port, the register
// hub with its bus stations, and the reset synchronizers and stations. The line and plane ports are wired
// straight to the partitions, and the layout adds only buffers on them.
module vervain_itm
  import itm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_clk,
  input  logic                   axi_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // line 0
  input  logic                   line0_valid,
  input  logic                   line0_first,
  input  logic [BEAT_W-1:0]      line0_data,
  output logic                   line0_ready,

  // line 1
  input  logic                   line1_valid,
  input  logic                   line1_first,
  input  logic [BEAT_W-1:0]      line1_data,
  output logic                   line1_ready,

  // line 2
  input  logic                   line2_valid,
  input  logic                   line2_first,
  input  logic [BEAT_W-1:0]      line2_data,
  output logic                   line2_ready,

  // line 3
  input  logic                   line3_valid,
  input  logic                   line3_first,
  input  logic [BEAT_W-1:0]      line3_data,
  output logic                   line3_ready,

  // plane 0
  output logic                   plane0_valid,
  output logic                   plane0_first,
  output logic [LINK_W-1:0]      plane0_data,
  input  logic [STATUS_W-1:0]    plane0_status,

  // plane 1
  output logic                   plane1_valid,
  output logic                   plane1_first,
  output logic [LINK_W-1:0]      plane1_data,
  input  logic [STATUS_W-1:0]    plane1_status,

  // plane 2
  output logic                   plane2_valid,
  output logic                   plane2_first,
  output logic [LINK_W-1:0]      plane2_data,
  input  logic [STATUS_W-1:0]    plane2_status,

  // plane 3
  output logic                   plane3_valid,
  output logic                   plane3_first,
  output logic [LINK_W-1:0]      plane3_data,
  input  logic [STATUS_W-1:0]    plane3_status,

  // plane 4
  output logic                   plane4_valid,
  output logic                   plane4_first,
  output logic [LINK_W-1:0]      plane4_data,
  input  logic [STATUS_W-1:0]    plane4_status,

  // plane 5
  output logic                   plane5_valid,
  output logic                   plane5_first,
  output logic [LINK_W-1:0]      plane5_data,
  input  logic [STATUS_W-1:0]    plane5_status,

  // plane 6
  output logic                   plane6_valid,
  output logic                   plane6_first,
  output logic [LINK_W-1:0]      plane6_data,
  input  logic [STATUS_W-1:0]    plane6_status,

  // plane 7
  output logic                   plane7_valid,
  output logic                   plane7_first,
  output logic [LINK_W-1:0]      plane7_data,
  input  logic [STATUS_W-1:0]    plane7_status,

  // AXI4-Lite slave on axi_clk
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [15:0]            s_axi_awaddr,
  input  logic [2:0]             s_axi_awprot,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [15:0]            s_axi_araddr,
  input  logic [2:0]             s_axi_arprot,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp
);

  // Partition index p is slice p for p < SLICES and the distributor for p = SLICES, which is also the order of
  // the partitions' address regions.
  localparam int PARTITIONS = SLICES + 1;
  localparam int DISTRIBUTOR = SLICES;
  localparam int RESET_STATIONS = 3;
  localparam int REQUEST_STATIONS = 1;
  localparam int ACK_STATIONS = 1;
  localparam int REQUEST_W = 1 + 12 + 32;

  // resets
  logic core_reset_n;
  logic axi_reset_n;
  logic hub_reset_n;
  logic [PARTITIONS-1:0] partition_rst_n;

  reset_sync u_core_reset_sync (
    .clk    (clk),
    .raw_n  (rst_n),
    .sync_n (core_reset_n)
  );

  reset_sync u_axi_reset_sync (
    .clk    (axi_clk),
    .raw_n  (axi_rst_n),
    .sync_n (axi_reset_n)
  );

  reset_station #(
    .DEPTH (RESET_STATIONS)
  ) u_hub_reset_station (
    .clk         (clk),
    .reset_in_n  (core_reset_n),
    .reset_out_n (hub_reset_n)
  );

  // AXI slave
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        response_valid;
  logic [31:0] response_rdata;
  logic [1:0]  response_code;
  logic        core_ready;

  // AWPROT and ARPROT are accepted and ignored.
  axi_lite_slave u_axi_lite_slave (
    .clk            (axi_clk),
    .rst_n          (axi_reset_n),
    .enable         (core_ready),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_code  (response_code)
  );

  // register hub and top registers
  logic                             top_write;
  logic [31:0]                      top_rdata;
  logic [PARTITIONS-1:0]            hub_req;
  logic                             hub_write;
  logic [11:0]                      hub_addr;
  logic [31:0]                      hub_wdata;
  logic [PARTITIONS-1:0]            hub_ack;
  logic [PARTITIONS-1:0][31:0]      hub_rdata;

  register_hub #(
    .PARTITIONS (PARTITIONS)
  ) u_register_hub (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_reset_n),
    .clk             (clk),
    .rst_n           (hub_reset_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_wstrb    (access_wstrb),
    .response_valid  (response_valid),
    .response_rdata  (response_rdata),
    .response_code   (response_code),
    .top_write       (top_write),
    .top_rdata       (top_rdata),
    .core_ready      (core_ready),
    .partition_req   (hub_req),
    .partition_write (hub_write),
    .partition_addr  (hub_addr),
    .partition_wdata (hub_wdata),
    .partition_ack   (hub_ack),
    .partition_rdata (hub_rdata)
  );

  top_regs u_top_regs (
    .clk            (axi_clk),
    .rst_n          (axi_reset_n),
    .write          (top_write),
    .addr           (access_addr[11:0]),
    .wdata          (access_wdata),
    .rdata          (top_rdata),
    .core_ready     (core_ready),
    .error_response (response_valid && response_code != 2'b00)
  );

  // partition resets and bus stations
  logic [PARTITIONS-1:0]            reg_req;
  logic [PARTITIONS-1:0]            reg_write;
  logic [PARTITIONS-1:0][11:0]      reg_addr;
  logic [PARTITIONS-1:0][31:0]      reg_wdata;
  logic [PARTITIONS-1:0]            reg_ack;
  logic [PARTITIONS-1:0][31:0]      reg_rdata;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    reset_station #(
      .DEPTH (RESET_STATIONS)
    ) u_reset_station (
      .clk         (clk),
      .reset_in_n  (core_reset_n),
      .reset_out_n (partition_rst_n[p])
    );

    register_station #(
      .WIDTH (REQUEST_W),
      .DEPTH (REQUEST_STATIONS)
    ) u_request_station (
      .clk       (clk),
      .rst_n     (partition_rst_n[p]),
      .valid_in  (hub_req[p]),
      .data_in   ({hub_write, hub_addr, hub_wdata}),
      .valid_out (reg_req[p]),
      .data_out  ({reg_write[p], reg_addr[p], reg_wdata[p]})
    );

    register_station #(
      .WIDTH (32),
      .DEPTH (ACK_STATIONS)
    ) u_ack_station (
      .clk       (clk),
      .rst_n     (partition_rst_n[p]),
      .valid_in  (reg_ack[p]),
      .data_in   (reg_rdata[p]),
      .valid_out (hub_ack[p]),
      .data_out  (hub_rdata[p])
    );
  end

  // The top's own chains, one on clk and one on axi_clk, are stitched in the layout.
  assign scan_out[SCAN_CHAINS-2] = 1'b0;
  assign scan_out[SCAN_CHAINS-1] = 1'b0;

  // slices to distributor
  logic                slice0_cell_valid;
  logic                slice0_cell_first;
  logic                slice0_cell_pad;
  logic [BEAT_W-1:0]   slice0_cell_data;
  logic                slice0_frame_start;
  logic                slice0_frame_go;
  logic [QUEUES-1:0]   slice0_backlog;
  logic                slice1_cell_valid;
  logic                slice1_cell_first;
  logic                slice1_cell_pad;
  logic [BEAT_W-1:0]   slice1_cell_data;
  logic                slice1_frame_start;
  logic                slice1_frame_go;
  logic [QUEUES-1:0]   slice1_backlog;
  logic                slice2_cell_valid;
  logic                slice2_cell_first;
  logic                slice2_cell_pad;
  logic [BEAT_W-1:0]   slice2_cell_data;
  logic                slice2_frame_start;
  logic                slice2_frame_go;
  logic [QUEUES-1:0]   slice2_backlog;
  logic                slice3_cell_valid;
  logic                slice3_cell_first;
  logic                slice3_cell_pad;
  logic [BEAT_W-1:0]   slice3_cell_data;
  logic                slice3_frame_start;
  logic                slice3_frame_go;
  logic [QUEUES-1:0]   slice3_backlog;

  itm_slice u_slice0 (
    .clk         (clk),
    .rst_n       (partition_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid    (line0_valid),
    .in_first    (line0_first),
    .in_data     (line0_data),
    .in_ready    (line0_ready),
    .cell_valid  (slice0_cell_valid),
    .cell_first  (slice0_cell_first),
    .cell_pad    (slice0_cell_pad),
    .cell_data   (slice0_cell_data),
    .frame_start (slice0_frame_start),
    .frame_go    (slice0_frame_go),
    .backlog     (slice0_backlog),
    .reg_req     (reg_req[0]),
    .reg_write   (reg_write[0]),
    .reg_addr    (reg_addr[0]),
    .reg_wdata   (reg_wdata[0]),
    .reg_ack     (reg_ack[0]),
    .reg_rdata   (reg_rdata[0])
  );

  itm_slice u_slice1 (
    .clk         (clk),
    .rst_n       (partition_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid    (line1_valid),
    .in_first    (line1_first),
    .in_data     (line1_data),
    .in_ready    (line1_ready),
    .cell_valid  (slice1_cell_valid),
    .cell_first  (slice1_cell_first),
    .cell_pad    (slice1_cell_pad),
    .cell_data   (slice1_cell_data),
    .frame_start (slice1_frame_start),
    .frame_go    (slice1_frame_go),
    .backlog     (slice1_backlog),
    .reg_req     (reg_req[1]),
    .reg_write   (reg_write[1]),
    .reg_addr    (reg_addr[1]),
    .reg_wdata   (reg_wdata[1]),
    .reg_ack     (reg_ack[1]),
    .reg_rdata   (reg_rdata[1])
  );

  itm_slice u_slice2 (
    .clk         (clk),
    .rst_n       (partition_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid    (line2_valid),
    .in_first    (line2_first),
    .in_data     (line2_data),
    .in_ready    (line2_ready),
    .cell_valid  (slice2_cell_valid),
    .cell_first  (slice2_cell_first),
    .cell_pad    (slice2_cell_pad),
    .cell_data   (slice2_cell_data),
    .frame_start (slice2_frame_start),
    .frame_go    (slice2_frame_go),
    .backlog     (slice2_backlog),
    .reg_req     (reg_req[2]),
    .reg_write   (reg_write[2]),
    .reg_addr    (reg_addr[2]),
    .reg_wdata   (reg_wdata[2]),
    .reg_ack     (reg_ack[2]),
    .reg_rdata   (reg_rdata[2])
  );

  itm_slice u_slice3 (
    .clk         (clk),
    .rst_n       (partition_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .in_valid    (line3_valid),
    .in_first    (line3_first),
    .in_data     (line3_data),
    .in_ready    (line3_ready),
    .cell_valid  (slice3_cell_valid),
    .cell_first  (slice3_cell_first),
    .cell_pad    (slice3_cell_pad),
    .cell_data   (slice3_cell_data),
    .frame_start (slice3_frame_start),
    .frame_go    (slice3_frame_go),
    .backlog     (slice3_backlog),
    .reg_req     (reg_req[3]),
    .reg_write   (reg_write[3]),
    .reg_addr    (reg_addr[3]),
    .reg_wdata   (reg_wdata[3]),
    .reg_ack     (reg_ack[3]),
    .reg_rdata   (reg_rdata[3])
  );

  itm_distributor u_distributor (
    .clk                 (clk),
    .rst_n               (partition_rst_n[DISTRIBUTOR]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[SLICES*SLICE_CHAINS +: DIST_CHAINS]),
    .scan_out            (scan_out[SLICES*SLICE_CHAINS +: DIST_CHAINS]),
    .slice0_valid        (slice0_cell_valid),
    .slice0_first        (slice0_cell_first),
    .slice0_pad          (slice0_cell_pad),
    .slice0_data         (slice0_cell_data),
    .slice0_frame_start  (slice0_frame_start),
    .slice0_frame_go     (slice0_frame_go),
    .slice0_backlog      (slice0_backlog),
    .slice1_valid        (slice1_cell_valid),
    .slice1_first        (slice1_cell_first),
    .slice1_pad          (slice1_cell_pad),
    .slice1_data         (slice1_cell_data),
    .slice1_frame_start  (slice1_frame_start),
    .slice1_frame_go     (slice1_frame_go),
    .slice1_backlog      (slice1_backlog),
    .slice2_valid        (slice2_cell_valid),
    .slice2_first        (slice2_cell_first),
    .slice2_pad          (slice2_cell_pad),
    .slice2_data         (slice2_cell_data),
    .slice2_frame_start  (slice2_frame_start),
    .slice2_frame_go     (slice2_frame_go),
    .slice2_backlog      (slice2_backlog),
    .slice3_valid        (slice3_cell_valid),
    .slice3_first        (slice3_cell_first),
    .slice3_pad          (slice3_cell_pad),
    .slice3_data         (slice3_cell_data),
    .slice3_frame_start  (slice3_frame_start),
    .slice3_frame_go     (slice3_frame_go),
    .slice3_backlog      (slice3_backlog),
    .plane0_valid        (plane0_valid),
    .plane0_first        (plane0_first),
    .plane0_data         (plane0_data),
    .plane0_status       (plane0_status),
    .plane1_valid        (plane1_valid),
    .plane1_first        (plane1_first),
    .plane1_data         (plane1_data),
    .plane1_status       (plane1_status),
    .plane2_valid        (plane2_valid),
    .plane2_first        (plane2_first),
    .plane2_data         (plane2_data),
    .plane2_status       (plane2_status),
    .plane3_valid        (plane3_valid),
    .plane3_first        (plane3_first),
    .plane3_data         (plane3_data),
    .plane3_status       (plane3_status),
    .plane4_valid        (plane4_valid),
    .plane4_first        (plane4_first),
    .plane4_data         (plane4_data),
    .plane4_status       (plane4_status),
    .plane5_valid        (plane5_valid),
    .plane5_first        (plane5_first),
    .plane5_data         (plane5_data),
    .plane5_status       (plane5_status),
    .plane6_valid        (plane6_valid),
    .plane6_first        (plane6_first),
    .plane6_data         (plane6_data),
    .plane6_status       (plane6_status),
    .plane7_valid        (plane7_valid),
    .plane7_first        (plane7_first),
    .plane7_data         (plane7_data),
    .plane7_status       (plane7_status),
    .reg_req             (reg_req[DISTRIBUTOR]),
    .reg_write           (reg_write[DISTRIBUTOR]),
    .reg_addr            (reg_addr[DISTRIBUTOR]),
    .reg_wdata           (reg_wdata[DISTRIBUTOR]),
    .reg_ack             (reg_ack[DISTRIBUTOR]),
    .reg_rdata           (reg_rdata[DISTRIBUTOR])
  );

endmodule
