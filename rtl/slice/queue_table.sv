// Queue table of the 128 virtual output queues: head, tail, length and head descriptor in flops.
// Length, tail and head of an entry each run on their own gated clock, so no flop needs a hold
// multiplexer. An enqueue (even cycles) and a grant can land on one queue in the same cycle, and
// head writes from the frame builder come in odd cycles on the enqueue's head lines. The two 128:1
// reads are split into a registered 16:1 stage per group of 16 entries and an 8:1 stage after it.
module queue_table
  import itm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    even_cycle,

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

  input  logic [QUEUE_W-1:0]      view_queue,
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

  // head data lines
  logic [CELL_W-1:0] head_cell;
  logic [DESC_W-1:0] head_desc;

  assign head_cell = head_write_valid ? head_write_cell : enq_cell;
  assign head_desc = head_write_valid ? head_write_desc : enq_desc;

  // entries
  for (genvar q = 0; q < QUEUES; q++) begin : gen_entry
    logic              hit_enqueue;
    logic              hit_grant;
    logic              hit_head;
    logic              more;
    logic              empty_after_grant;
    logic [LEN_W-1:0]  remaining;
    logic              count_clk;
    logic              tail_clk;
    logic              head_clk;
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

    // length
    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (hit_enqueue || hit_grant || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= remaining + LEN_W'(hit_enqueue);
      end
    end

    // tail
    clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (hit_enqueue),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail <= enq_cell;
    end

    // head, written by an enqueue to a queue that is empty after this cycle's grant
    clock_gate u_head_gate (
      .clk         (clk),
      .enable      ((hit_enqueue && empty_after_grant) || hit_head),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= head_cell;
      desc <= head_desc;
    end

    assign entry_head[q] = head;
    assign entry_tail[q] = tail;
    assign entry_desc[q] = desc;
    assign entry_length[q] = count;
    assign length[q*LEN_W +: LEN_W] = count;
  end

  // tail read, stage 1
  // Enqueues come only in even cycles, so odd cycles read the tail for the register view.
  logic [CELL_W-1:0]  enq_group_tail [GROUPS];
  logic [GROUPS-1:0]  enq_group_link;
  logic [GROUP_W-1:0] enq_group;
  logic [QUEUE_W-1:0] tail_queue;
  logic               tail_was_view;

  assign tail_queue = even_cycle ? enq_queue : view_queue;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      enq_group_tail[g] <= entry_tail[{GROUP_W'(g), tail_queue[3:0]}];
      enq_group_link[g] <= entry_link[{GROUP_W'(g), tail_queue[3:0]}];
    end
    enq_group <= tail_queue[QUEUE_W-1:4];
    tail_was_view <= !even_cycle;
  end

  // tail read, stage 2
  assign enq_tail = enq_group_tail[enq_group];
  assign enq_link = enq_group_link[enq_group];

  // head read, stage 1
  logic [CELL_W-1:0]  read_group_head [GROUPS];
  logic [DESC_W-1:0]  read_group_desc [GROUPS];
  logic [LEN_W-1:0]   read_group_length [GROUPS];
  logic [GROUP_W-1:0] read_group;
  logic               read_was_grant;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      read_group_head[g] <= entry_head[{GROUP_W'(g), read_queue[3:0]}];
      read_group_desc[g] <= entry_desc[{GROUP_W'(g), read_queue[3:0]}];
      read_group_length[g] <= entry_length[{GROUP_W'(g), read_queue[3:0]}];
    end
    read_group <= read_queue[QUEUE_W-1:4];
    read_was_grant <= read_grant;
  end

  // head read, stage 2
  assign read_head = read_group_head[read_group];
  assign read_desc = read_group_desc[read_group];
  assign read_length = read_group_length[read_group];

  // register view
  // Pointers and descriptor of an empty queue read as zero, because the entry flops have no reset.
  // In odd cycles no grant lands, so the tail read's link flag tells whether the queue holds cells.
  logic read_empty;

  assign read_empty = ~|read_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_length <= '0;
      queue_full <= 1'b0;
      queue_head <= '0;
      queue_descriptor <= '0;
    end else if (!read_was_grant) begin
      queue_length <= read_length;
      queue_full <= |read_length[LEN_W-1:3];
      queue_head <= read_empty ? '0 : read_head;
      queue_descriptor <= read_empty ? '0 : read_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_tail <= '0;
    end else if (tail_was_view) begin
      queue_tail <= enq_link ? enq_tail : '0;
    end
  end

endmodule
