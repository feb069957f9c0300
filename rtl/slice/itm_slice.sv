// Port slice: 128 virtual output queues over a 512-cell buffer, one padded frame per 16 cycles.
// Every port goes straight into or out of a register. The slice's frame counter follows
// frame_start, and its parity splits the cell buffer into write (even) and read (odd) cycles.
module itm_slice
  import itm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic [BEAT_W-1:0]       in_data,
  output logic                    in_ready,

  output logic                    cell_valid,
  output logic                    cell_first,
  output logic                    cell_pad,
  output logic [BEAT_W-1:0]       cell_data,

  input  logic                    frame_start,
  input  logic                    frame_go,
  input  logic [QUEUES-1:0]       backlog,

  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [11:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // port reset, registered like every other port, with one flop per unit to keep each fanout small
  logic reset_n;
  logic ingress_reset_n;
  logic table_reset_n;
  logic manager_reset_n;
  logic select_reset_n;
  logic builder_reset_n;
  logic regs_reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    ingress_reset_n <= rst_n;
    table_reset_n <= rst_n;
    manager_reset_n <= rst_n;
    select_reset_n <= rst_n;
    builder_reset_n <= rst_n;
    regs_reset_n <= rst_n;
  end

  // input port registers
  logic                in_valid_q;
  logic                in_first_q;
  logic [BEAT_W-1:0]   in_data_q;
  logic                ready_seen;
  logic                frame_start_q;
  logic                frame_go_q;
  logic [QUEUES-1:0]   backlog_q;
  logic                reg_req_q;
  logic                reg_write_q;
  logic [11:0]         reg_addr_q;
  logic [31:0]         reg_wdata_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      ready_seen <= 1'b0;
      frame_start_q <= 1'b0;
      frame_go_q <= 1'b0;
      reg_req_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      ready_seen <= in_ready;
      frame_start_q <= frame_start;
      frame_go_q <= frame_go;
      reg_req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    in_first_q <= in_first;
    in_data_q <= in_data;
    backlog_q <= backlog;
    reg_write_q <= reg_write;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // first frame_start after reset
  logic started;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else if (frame_start_q) begin
      started <= 1'b1;
    end
  end

  // ingress
  logic                even_cycle;
  logic                ingress_enable;
  logic [1:0]          alloc_ready;
  logic [CELL_W-1:0]   alloc_cell;
  logic                write_valid;
  logic [2*BEAT_W-1:0] write_data;
  logic [QUEUE_W-1:0]  write_queue;
  logic [DESC_W-1:0]   write_desc;
  logic                count_orphan;

  slice_ingress u_ingress (
    .clk          (clk),
    .rst_n          (ingress_reset_n),
    .even_cycle   (even_cycle),
    .started      (started),
    .enable       (ingress_enable),
    .beat_valid   (in_valid_q && ready_seen),
    .beat_first   (in_first_q),
    .beat_data    (in_data_q),
    .in_ready     (in_ready),
    .alloc_ready  (alloc_ready),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_queue  (write_queue),
    .write_desc   (write_desc),
    .count_orphan (count_orphan)
  );

  // cell buffer
  logic                fetch_valid;
  logic [CELL_W-1:0]   fetch_cell;
  logic [2*BEAT_W-1:0] read_data;

  cell_buffer u_cell_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .even_cycle  (even_cycle),
    .write_valid (write_valid),
    .write_cell  (alloc_cell),
    .write_data  (write_data),
    .read_valid  (fetch_valid),
    .read_cell   (fetch_cell),
    .read_data   (read_data)
  );

  // queue table
  logic [CELL_W-1:0]       enq_tail;
  logic                    enq_link;
  logic                    grant_valid;
  logic [QUEUE_W-1:0]      grant_queue;
  logic                    head_write_valid;
  logic [QUEUE_W-1:0]      head_write_queue;
  logic [CELL_W-1:0]       head_write_cell;
  logic [DESC_W-1:0]       head_write_desc;
  logic [QUEUE_W-1:0]      read_queue;
  logic                    read_grant;
  logic [CELL_W-1:0]       read_head;
  logic [DESC_W-1:0]       read_desc;
  logic [LEN_W-1:0]        read_length;
  logic [QUEUE_W-1:0]      queue_index;
  logic [LEN_W-1:0]        queue_length;
  logic                    queue_full;
  logic [CELL_W-1:0]       queue_head;
  logic [CELL_W-1:0]       queue_tail;
  logic [DESC_W-1:0]       queue_descriptor;
  logic [QUEUES-1:0]       full;
  logic [QUEUES-1:0]       nonempty;
  logic [QUEUES*LEN_W-1:0] length;

  queue_table u_queue_table (
    .clk              (clk),
    .rst_n              (table_reset_n),
    .scan_en          (scan_en),
    .even_cycle       (even_cycle),
    .enq_valid        (write_valid),
    .enq_queue        (write_queue),
    .enq_cell         (alloc_cell),
    .enq_desc         (write_desc),
    .enq_tail         (enq_tail),
    .enq_link         (enq_link),
    .grant_valid      (grant_valid),
    .grant_queue      (grant_queue),
    .head_write_valid (head_write_valid),
    .head_write_queue (head_write_queue),
    .head_write_cell  (head_write_cell),
    .head_write_desc  (head_write_desc),
    .view_queue       (queue_index),
    .read_queue       (read_queue),
    .read_grant       (read_grant),
    .read_head        (read_head),
    .read_desc        (read_desc),
    .read_length      (read_length),
    .queue_length     (queue_length),
    .queue_full       (queue_full),
    .queue_head       (queue_head),
    .queue_tail       (queue_tail),
    .queue_descriptor (queue_descriptor),
    .full             (full),
    .nonempty         (nonempty),
    .length           (length)
  );

  // buffer manager
  logic              recycle_valid;
  logic [CELL_W-1:0] recycle_cell;
  logic              chase_read;
  logic [CELL_W-1:0] chase_cell;
  logic [CELL_W-1:0] chase_next_cell;
  logic [DESC_W-1:0] chase_next_desc;
  logic [LEN_W-1:0]  free_cells;

  buffer_manager u_buffer_manager (
    .clk             (clk),
    .rst_n             (manager_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .even_cycle      (even_cycle),
    .alloc_cell      (alloc_cell),
    .alloc_ready     (alloc_ready),
    .alloc_take      (write_valid),
    .enq_valid       (write_valid),
    .enq_cell        (alloc_cell),
    .enq_desc        (write_desc),
    .enq_tail        (enq_tail),
    .enq_link        (enq_link),
    .recycle_valid   (recycle_valid),
    .recycle_cell    (recycle_cell),
    .chase_read      (chase_read),
    .chase_cell      (chase_cell),
    .chase_next_cell (chase_next_cell),
    .chase_next_desc (chase_next_desc),
    .free_cells      (free_cells)
  );

  // queue select
  logic               select_start;
  logic               grant_taken;
  logic               result_valid;
  logic               result_some;
  logic [QUEUE_W-1:0] result_queue;
  logic               result_full;

  queue_select u_queue_select (
    .clk          (clk),
    .rst_n          (select_reset_n),
    .start        (select_start),
    .full         (full),
    .nonempty     (nonempty),
    .length       (length),
    .backlog      (backlog_q),
    .grant_taken  (grant_taken),
    .result_valid (result_valid),
    .result_some  (result_some),
    .result_queue (result_queue),
    .result_full  (result_full)
  );

  // frame builder
  logic count_cell_out;
  logic count_pad_out;
  logic count_frame;

  frame_builder u_frame_builder (
    .clk              (clk),
    .rst_n              (builder_reset_n),
    .frame_start      (frame_start_q),
    .frame_go         (frame_go_q),
    .even_cycle       (even_cycle),
    .select_start     (select_start),
    .grant_taken      (grant_taken),
    .result_valid     (result_valid),
    .result_some      (result_some),
    .result_queue     (result_queue),
    .grant_valid      (grant_valid),
    .grant_queue      (grant_queue),
    .queue_index      (queue_index),
    .read_queue       (read_queue),
    .read_grant       (read_grant),
    .read_head        (read_head),
    .read_desc        (read_desc),
    .read_length      (read_length),
    .head_write_valid (head_write_valid),
    .head_write_queue (head_write_queue),
    .head_write_cell  (head_write_cell),
    .head_write_desc  (head_write_desc),
    .chase_read       (chase_read),
    .chase_cell       (chase_cell),
    .chase_next_cell  (chase_next_cell),
    .chase_next_desc  (chase_next_desc),
    .fetch_valid      (fetch_valid),
    .fetch_cell       (fetch_cell),
    .read_data        (read_data),
    .recycle_valid    (recycle_valid),
    .recycle_cell     (recycle_cell),
    .cell_valid       (cell_valid),
    .cell_first       (cell_first),
    .cell_pad         (cell_pad),
    .cell_data        (cell_data),
    .count_cell_out   (count_cell_out),
    .count_pad_out    (count_pad_out),
    .count_frame      (count_frame)
  );

  // registers
  logic        regs_ack;
  logic [31:0] regs_rdata;

  slice_regs u_regs (
    .clk              (clk),
    .rst_n              (regs_reset_n),
    .reg_req          (reg_req_q),
    .reg_write        (reg_write_q),
    .reg_addr         (reg_addr_q),
    .reg_wdata        (reg_wdata_q),
    .reg_ack          (regs_ack),
    .reg_rdata        (regs_rdata),
    .ingress_enable   (ingress_enable),
    .count_cell_in    (write_valid),
    .count_cell_out   (count_cell_out),
    .count_pad_out    (count_pad_out),
    .count_orphan     (count_orphan),
    .count_frame      (count_frame),
    .free_cells       (free_cells),
    .queue_index      (queue_index),
    .queue_length     (queue_length),
    .queue_full       (queue_full),
    .queue_head       (queue_head),
    .queue_tail       (queue_tail),
    .queue_descriptor (queue_descriptor)
  );

  // output port registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= regs_ack;
      reg_rdata <= regs_rdata;
    end
  end

endmodule
