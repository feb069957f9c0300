// Distributor partition
// Four slices' cell streams are rotated across eight plane FIFOs, each drained onto its plane link
// against link credit. The planes' status words fill the backlog bitmaps, whose OR goes back to every
// slice, and the frame scheduler paces the slices so that no FIFO can overflow.
module itm_distributor
  import itm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [DIST_CHAINS-1:0]   scan_in,
  output logic [DIST_CHAINS-1:0]   scan_out,
  input  logic                     slice0_valid,
  input  logic                     slice0_first,
  input  logic                     slice0_pad,
  input  logic [BEAT_W-1:0]        slice0_data,
  output logic                     slice0_frame_start,
  output logic                     slice0_frame_go,
  output logic [QUEUES-1:0]        slice0_backlog,
  input  logic                     slice1_valid,
  input  logic                     slice1_first,
  input  logic                     slice1_pad,
  input  logic [BEAT_W-1:0]        slice1_data,
  output logic                     slice1_frame_start,
  output logic                     slice1_frame_go,
  output logic [QUEUES-1:0]        slice1_backlog,
  input  logic                     slice2_valid,
  input  logic                     slice2_first,
  input  logic                     slice2_pad,
  input  logic [BEAT_W-1:0]        slice2_data,
  output logic                     slice2_frame_start,
  output logic                     slice2_frame_go,
  output logic [QUEUES-1:0]        slice2_backlog,
  input  logic                     slice3_valid,
  input  logic                     slice3_first,
  input  logic                     slice3_pad,
  input  logic [BEAT_W-1:0]        slice3_data,
  output logic                     slice3_frame_start,
  output logic                     slice3_frame_go,
  output logic [QUEUES-1:0]        slice3_backlog,
  output logic                     plane0_valid,
  output logic                     plane0_first,
  output logic [LINK_W-1:0]        plane0_data,
  input  logic [STATUS_W-1:0]      plane0_status,
  output logic                     plane1_valid,
  output logic                     plane1_first,
  output logic [LINK_W-1:0]        plane1_data,
  input  logic [STATUS_W-1:0]      plane1_status,
  output logic                     plane2_valid,
  output logic                     plane2_first,
  output logic [LINK_W-1:0]        plane2_data,
  input  logic [STATUS_W-1:0]      plane2_status,
  output logic                     plane3_valid,
  output logic                     plane3_first,
  output logic [LINK_W-1:0]        plane3_data,
  input  logic [STATUS_W-1:0]      plane3_status,
  output logic                     plane4_valid,
  output logic                     plane4_first,
  output logic [LINK_W-1:0]        plane4_data,
  input  logic [STATUS_W-1:0]      plane4_status,
  output logic                     plane5_valid,
  output logic                     plane5_first,
  output logic [LINK_W-1:0]        plane5_data,
  input  logic [STATUS_W-1:0]      plane5_status,
  output logic                     plane6_valid,
  output logic                     plane6_first,
  output logic [LINK_W-1:0]        plane6_data,
  input  logic [STATUS_W-1:0]      plane6_status,
  output logic                     plane7_valid,
  output logic                     plane7_first,
  output logic [LINK_W-1:0]        plane7_data,
  input  logic [STATUS_W-1:0]      plane7_status,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [11:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata
);

  logic                            reset_n;
  logic [9:0]                      request_timer;
  logic                            request_due;
  logic [SLICES-1:0]               slice_valid;
  logic [SLICES-1:0]               slice_first;
  logic [SLICES-1:0][BEAT_W-1:0]   slice_data;
  logic [SLICES-1:0]               frame_start;
  logic [SLICES-1:0]               frame_go;
  logic [SLICES-1:0][QUEUES-1:0]   slice_backlog;
  logic [PLANES-1:0]               plane_valid;
  logic [PLANES-1:0]               plane_first;
  logic [PLANES-1:0][LINK_W-1:0]   plane_data;
  logic [PLANES-1:0][STATUS_W-1:0] plane_status;
  logic [3:0]                      arrival_phase;
  logic [SLICES-1:0]               arrival_go;
  logic [PLANES-1:0]               cell_start;
  logic [PLANES-1:0][BEAT_W-1:0]   cell_data;
  logic [PLANES-1:0]               read_turn;
  logic [PLANES-1:0]               cell_ready;
  logic [PLANES-1:0]               read_start;
  logic [PLANES-1:0][5:0]          fifo_level;
  logic [PLANES-1:0][BEAT_W-1:0]   read_data;
  logic [PLANES-1:0]               status_valid;
  logic [PLANES-1:0][3:0]          status_returned;
  logic [PLANES-1:0]               status_absolute;
  logic [PLANES-1:0][6:0]          status_credit;
  logic [PLANES-1:0]               plane_enable;
  logic [PLANES-1:0][6:0]          credit;
  logic [PLANES-1:0]               running;
  logic [PLANES-1:0]               credit_error;
  logic [PLANES-1:0][QUEUES-1:0]   bitmap;

  // scan chains are stitched in layout
  assign scan_out = '0;

  // reset port register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The links share one credit request timer, since they all leave reset together. After a core reset
  // every link stays silent for 1,024 cycles, because the plane answers a request within 1,024 cycles or
  // never, and every answer to a request from before the reset has then arrived and been ignored. The
  // pulse is registered, so it is decoded one count early and each link's request is at the pins in
  // cycle 1,024 after reset, then every 1,024 cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_timer <= '0;
      request_due <= 1'b0;
    end else begin
      request_timer <= request_timer + 10'd1;
      request_due <= (request_timer == 10'd1022);
    end
  end

  // Slice ports. The pad flag is also in the cell header, so the pad ports are not used here.
  assign slice_valid[0] = slice0_valid;
  assign slice_first[0] = slice0_first;
  assign slice_data[0] = slice0_data;
  assign slice0_frame_start = frame_start[0];
  assign slice0_frame_go = frame_go[0];
  assign slice0_backlog = slice_backlog[0];

  assign slice_valid[1] = slice1_valid;
  assign slice_first[1] = slice1_first;
  assign slice_data[1] = slice1_data;
  assign slice1_frame_start = frame_start[1];
  assign slice1_frame_go = frame_go[1];
  assign slice1_backlog = slice_backlog[1];

  assign slice_valid[2] = slice2_valid;
  assign slice_first[2] = slice2_first;
  assign slice_data[2] = slice2_data;
  assign slice2_frame_start = frame_start[2];
  assign slice2_frame_go = frame_go[2];
  assign slice2_backlog = slice_backlog[2];

  assign slice_valid[3] = slice3_valid;
  assign slice_first[3] = slice3_first;
  assign slice_data[3] = slice3_data;
  assign slice3_frame_start = frame_start[3];
  assign slice3_frame_go = frame_go[3];
  assign slice3_backlog = slice_backlog[3];

  // plane ports
  assign plane0_valid = plane_valid[0];
  assign plane0_first = plane_first[0];
  assign plane0_data = plane_data[0];
  assign plane_status[0] = plane0_status;

  assign plane1_valid = plane_valid[1];
  assign plane1_first = plane_first[1];
  assign plane1_data = plane_data[1];
  assign plane_status[1] = plane1_status;

  assign plane2_valid = plane_valid[2];
  assign plane2_first = plane_first[2];
  assign plane2_data = plane_data[2];
  assign plane_status[2] = plane2_status;

  assign plane3_valid = plane_valid[3];
  assign plane3_first = plane_first[3];
  assign plane3_data = plane_data[3];
  assign plane_status[3] = plane3_status;

  assign plane4_valid = plane_valid[4];
  assign plane4_first = plane_first[4];
  assign plane4_data = plane_data[4];
  assign plane_status[4] = plane4_status;

  assign plane5_valid = plane_valid[5];
  assign plane5_first = plane_first[5];
  assign plane5_data = plane_data[5];
  assign plane_status[5] = plane5_status;

  assign plane6_valid = plane_valid[6];
  assign plane6_first = plane_first[6];
  assign plane6_data = plane_data[6];
  assign plane_status[6] = plane6_status;

  assign plane7_valid = plane_valid[7];
  assign plane7_first = plane_first[7];
  assign plane7_data = plane_data[7];
  assign plane_status[7] = plane7_status;

  frame_scheduler u_scheduler (
    .clk           (clk),
    .rst_n         (reset_n),
    .fifo_level    (fifo_level),
    .frame_start   (frame_start),
    .frame_go      (frame_go),
    .arrival_phase (arrival_phase),
    .arrival_go    (arrival_go)
  );

  plane_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (reset_n),
    .slice_valid   (slice_valid),
    .slice_first   (slice_first),
    .slice_data    (slice_data),
    .arrival_phase (arrival_phase),
    .arrival_go    (arrival_go),
    .cell_start    (cell_start),
    .cell_data     (cell_data)
  );

  for (genvar p = 0; p < PLANES; p++) begin : g_plane
    plane_fifo #(
      .PLANE (p)
    ) u_fifo (
      .clk           (clk),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .arrival_phase (arrival_phase),
      .cell_start    (cell_start[p]),
      .cell_data     (cell_data[p]),
      .read_start    (read_start[p]),
      .read_turn     (read_turn[p]),
      .cell_ready    (cell_ready[p]),
      .level         (fifo_level[p]),
      .read_data     (read_data[p])
    );

    link_sender u_link (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .enable          (plane_enable[p]),
      .request_due     (request_due),
      .read_turn       (read_turn[p]),
      .cell_ready      (cell_ready[p]),
      .read_data       (read_data[p]),
      .status_valid    (status_valid[p]),
      .status_returned (status_returned[p]),
      .status_absolute (status_absolute[p]),
      .status_credit   (status_credit[p]),
      .read_start      (read_start[p]),
      .link_valid      (plane_valid[p]),
      .link_first      (plane_first[p]),
      .link_data       (plane_data[p]),
      .credit          (credit[p]),
      .running         (running[p]),
      .credit_error    (credit_error[p])
    );

    status_receiver u_status (
      .clk             (clk),
      .rst_n           (reset_n),
      .status          (plane_status[p]),
      .bitmap          (bitmap[p]),
      .status_valid    (status_valid[p]),
      .status_returned (status_returned[p]),
      .status_absolute (status_absolute[p]),
      .status_credit   (status_credit[p])
    );
  end

  backlog_merge u_backlog (
    .clk           (clk),
    .rst_n         (reset_n),
    .bitmap        (bitmap),
    .slice_backlog (slice_backlog)
  );

  distributor_regs u_regs (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .plane_enable (plane_enable),
    .credit       (credit),
    .running      (running),
    .fifo_level   (fifo_level),
    .cell_sent    (read_start),
    .credit_error (credit_error),
    .bitmap       (bitmap)
  );

endmodule
