// Queue table of the 128 virtual output queues.
// Each entry holds head, tail, length and the head cell's descriptor in flops on its own gated
// clock. One enqueue, one grant and one head write can land in the same cycle, also on one queue.
// The two 128:1 reads (enqueue tail, and the shared grant and register read) are split into a
// registered 16:1 stage per group of 16 entries and an 8:1 stage in the following cycle.
module queue_table
  import itm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    enq_valid,
  input  logic [QUEUE_W-1:0]      enq_queue,
  input  logic [CELL_W-1:0]       enq_cell,
  input  logic [DESC_W-1:0]       enq_desc,
  output logic [CELL_W-1:0]       enq_tail,
  output logic                    enq_link,

  input  logic                    grant_valid,
  input  logic [QUEUE_W-1:0]      grant_queue,

  input  logic                    head_write_valid,
  input  logic [QUEUE_W-1:0]      head_write_queue,
  input  logic [CELL_W-1:0]       head_write_cell,
  input  logic [DESC_W-1:0]       head_write_desc,

  input  logic [QUEUE_W-1:0]      read_queue,
  input  logic                    read_grant,
  output logic [CELL_W-1:0]       read_head,
  output logic [DESC_W-1:0]       read_desc,
  output logic [LEN_W-1:0]        read_length,

  output logic [LEN_W-1:0]        queue_length,
  output logic                    queue_full,
  output logic [CELL_W-1:0]       queue_head,
  output logic [CELL_W-1:0]       queue_tail,
  output logic [DESC_W-1:0]       queue_descriptor,

  output logic [QUEUES-1:0]       full,
  output logic [QUEUES-1:0]       nonempty,
  output logic [QUEUES*LEN_W-1:0] length
);

  localparam int GROUPS = QUEUES / 16;
  localparam int GROUP_W = $clog2(GROUPS);

  logic [CELL_W-1:0] entry_head [QUEUES];
  logic [CELL_W-1:0] entry_tail [QUEUES];
  logic [DESC_W-1:0] entry_desc [QUEUES];
  logic [LEN_W-1:0]  entry_length [QUEUES];
  logic [QUEUES-1:0] entry_link;

  // entries
  for (genvar q = 0; q < QUEUES; q++) begin : gen_entry
    logic              hit_enqueue;
    logic              hit_grant;
    logic              hit_head;
    logic              more;
    logic              empty_after_grant;
    logic [LEN_W-1:0]  remaining;
    logic              gated_clk;
    logic [CELL_W-1:0] head;
    logic [CELL_W-1:0] tail;
    logic [DESC_W-1:0] desc;
    logic [LEN_W-1:0]  count;

    assign hit_enqueue = enq_valid && enq_queue == QUEUE_W'(q);
    assign hit_grant = grant_valid && grant_queue == QUEUE_W'(q);
    assign hit_head = head_write_valid && head_write_queue == QUEUE_W'(q);

    assign full[q] = |count[LEN_W-1:3];
    assign nonempty[q] = |count;
    assign more = |count[LEN_W-1:4] || (count[3] && |count[2:0]);

    // A grant takes min(8, length) cells, so it leaves length - 8 behind or nothing.
    assign remaining = !hit_grant ? count : (full[q] ? count - LEN_W'(FRAME_CELLS) : '0);
    assign empty_after_grant = hit_grant ? !more : !nonempty[q];
    assign entry_link[q] = !empty_after_grant;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hit_enqueue || hit_grant || hit_head || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= remaining + LEN_W'(hit_enqueue);
      end
    end

    // An enqueue to a queue that is empty after this cycle's grant makes the cell the head.
    always_ff @(posedge gated_clk) begin
      if (hit_enqueue) begin
        tail <= enq_cell;
      end
      if (hit_enqueue && empty_after_grant) begin
        head <= enq_cell;
        desc <= enq_desc;
      end else if (hit_head) begin
        head <= head_write_cell;
        desc <= head_write_desc;
      end
    end

    assign entry_head[q] = head;
    assign entry_tail[q] = tail;
    assign entry_desc[q] = desc;
    assign entry_length[q] = count;
    assign length[q*LEN_W +: LEN_W] = count;
  end

  // enqueue read, stage 1
  logic [CELL_W-1:0]  enq_group_tail [GROUPS];
  logic [GROUPS-1:0]  enq_group_link;
  logic [GROUP_W-1:0] enq_group;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      enq_group_tail[g] <= entry_tail[{GROUP_W'(g), enq_queue[3:0]}];
      enq_group_link[g] <= entry_link[{GROUP_W'(g), enq_queue[3:0]}];
    end
    enq_group <= enq_queue[QUEUE_W-1:4];
  end

  // enqueue read, stage 2
  assign enq_tail = enq_group_tail[enq_group];
  assign enq_link = enq_group_link[enq_group];

  // shared read, stage 1
  logic [CELL_W-1:0]  read_group_head [GROUPS];
  logic [CELL_W-1:0]  read_group_tail [GROUPS];
  logic [DESC_W-1:0]  read_group_desc [GROUPS];
  logic [LEN_W-1:0]   read_group_length [GROUPS];
  logic [GROUP_W-1:0] read_group;
  logic               read_was_grant;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      read_group_head[g] <= entry_head[{GROUP_W'(g), read_queue[3:0]}];
      read_group_tail[g] <= entry_tail[{GROUP_W'(g), read_queue[3:0]}];
      read_group_desc[g] <= entry_desc[{GROUP_W'(g), read_queue[3:0]}];
      read_group_length[g] <= entry_length[{GROUP_W'(g), read_queue[3:0]}];
    end
    read_group <= read_queue[QUEUE_W-1:4];
    read_was_grant <= read_grant;
  end

  // shared read, stage 2
  assign read_head = read_group_head[read_group];
  assign read_desc = read_group_desc[read_group];
  assign read_length = read_group_length[read_group];

  // register view
  // Pointers and descriptor of an empty queue read as zero, because the entry flops have no reset.
  logic read_empty;

  assign read_empty = ~|read_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_length <= '0;
      queue_full <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_descriptor <= '0;
    end else if (!read_was_grant) begin
      queue_length <= read_length;
      queue_full <= |read_length[LEN_W-1:3];
      queue_head <= read_empty ? '0 : read_head;
      queue_tail <= read_empty ? '0 : read_group_tail[read_group];
      queue_descriptor <= read_empty ? '0 : read_desc;
    end
  end

endmodule
