// Unit testbench of slice_regs against a model of the slice register map

module slice_regs_tb;

  import itm_pkg::*;

  localparam int REQUESTS = 6000;
  localparam int TABLE_LATENCY = 2;
  // the port registers in front of and behind slice_regs put this many cycles between an
  // acknowledgement here and the next request here
  localparam int REQUEST_GAP = 3;

  typedef struct {
    logic [LEN_W-1:0]  length;
    logic              full;
    logic [CELL_W-1:0] head;
    logic [CELL_W-1:0] tail;
    logic [DESC_W-1:0] descriptor;
  } entry_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic ingress_enable;
  logic count_cell_in = 1'b0;
  logic count_cell_out = 1'b0;
  logic count_pad_out = 1'b0;
  logic count_orphan = 1'b0;
  logic count_frame = 1'b0;
  logic [LEN_W-1:0] free_cells = '0;
  logic [QUEUE_W-1:0] queue_index;
  logic [LEN_W-1:0] queue_length;
  logic queue_full;
  logic [CELL_W-1:0] queue_head;
  logic [CELL_W-1:0] queue_tail;
  logic [DESC_W-1:0] queue_descriptor;

  slice_regs dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .ingress_enable   (ingress_enable),
    .count_cell_in    (count_cell_in),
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

  always #1 clk = ~clk;

  // queue table with its read latency
  entry_t table_entries [QUEUES];
  logic [QUEUE_W-1:0] index_delay [TABLE_LATENCY];

  always @(posedge clk) begin
    index_delay[0] <= queue_index;
    for (int d = 1; d < TABLE_LATENCY; d++) begin
      index_delay[d] <= index_delay[d-1];
    end
  end

  always_comb begin
    entry_t entry;
    entry = table_entries[index_delay[TABLE_LATENCY-1]];
    queue_length = entry.length;
    queue_full = entry.full;
    queue_head = entry.head;
    queue_tail = entry.tail;
    queue_descriptor = entry.descriptor;
  end

  // model
  int cycle;
  int errors;
  int reads;
  int writes;
  int counter_reads;
  int queue_reads;
  int clears_with_event;
  int pending_cycle;
  logic [31:0] pending_data;
  logic pending;
  logic model_enable;
  logic [QUEUE_W-1:0] model_index;
  logic [31:0] model_count [5];
  int event_share [5];

  function automatic logic [31:0] model_read(logic [9:0] word);
    entry_t entry;
    logic [31:0] value;
    entry = table_entries[model_index];
    value = '0;
    case (word)
      10'h000: value[0] = model_enable;
      10'h001: value[LEN_W-1:0] = free_cells;
      10'h002: value = model_count[0];
      10'h003: value = model_count[1];
      10'h004: value = model_count[2];
      10'h005: value = model_count[3];
      10'h006: value = model_count[4];
      10'h008: value[QUEUE_W-1:0] = model_index;
      10'h009: value = {15'd0, entry.full, 6'd0, entry.length};
      10'h00A: value = {7'd0, entry.tail, 7'd0, entry.head};
      10'h00B: value = {8'd0, entry.descriptor};
      default: value = '0;
    endcase
    return value;
  endfunction

  always @(posedge clk) begin
    logic [4:0] events;
    logic [9:0] word;
    events = {count_frame, count_orphan, count_pad_out, count_cell_out, count_cell_in};
    word = reg_addr[11:2];
    if (!rst_n) begin
      model_enable = 1'b1;
      model_index = '0;
      foreach (model_count[c]) model_count[c] = '0;
      pending = 1'b0;
      if (reg_ack) begin
        $error("cycle %0d: acknowledge in reset", cycle);
        errors++;
      end
    end else begin
      // answer
      if (reg_ack) begin
        if (!pending || cycle != pending_cycle + 1) begin
          $error("cycle %0d: acknowledge with no request in the cycle before", cycle);
          errors++;
        end else if (reg_rdata !== pending_data) begin
          $error("cycle %0d: read data %h, expected %h", cycle, reg_rdata, pending_data);
          errors++;
        end
        pending = 1'b0;
      end else if (pending && cycle > pending_cycle + 1) begin
        $error("cycle %0d: no acknowledge for the request in cycle %0d", cycle, pending_cycle);
        errors++;
        pending = 1'b0;
      end

      // outputs
      if (ingress_enable !== model_enable || queue_index !== model_index) begin
        $error("cycle %0d: ingress_enable %b queue_index %0d, expected %b %0d",
               cycle, ingress_enable, queue_index, model_enable, model_index);
        errors++;
      end

      // request
      if (reg_req) begin
        pending = 1'b1;
        pending_cycle = cycle;
        pending_data = reg_write ? 32'd0 : model_read(word);
        if (reg_write) begin
          writes++;
        end else begin
          reads++;
          if (word >= 10'h002 && word <= 10'h006) begin
            counter_reads++;
          end
          if (word >= 10'h009 && word <= 10'h00B) begin
            queue_reads++;
          end
        end
      end

      // register updates: a write clears a counter and wins over its event
      for (int c = 0; c < 5; c++) begin
        if (reg_req && reg_write && word == 10'(2 + c)) begin
          if (events[c]) begin
            clears_with_event++;
          end
          model_count[c] = '0;
        end else if (events[c]) begin
          model_count[c] = model_count[c] + 32'd1;
        end
      end
      if (reg_req && reg_write && word == 10'h000) begin
        model_enable = reg_wdata[0];
      end
      if (reg_req && reg_write && word == 10'h008) begin
        model_index = reg_wdata[QUEUE_W-1:0];
      end
    end
    cycle++;
  end

  // events, driven on the falling edge
  always @(negedge clk) begin
    count_cell_in = $urandom_range(0, 99) < event_share[0];
    count_cell_out = $urandom_range(0, 99) < event_share[1];
    count_pad_out = $urandom_range(0, 99) < event_share[2];
    count_orphan = $urandom_range(0, 99) < event_share[3];
    count_frame = $urandom_range(0, 99) < event_share[4];
  end

  task automatic fill_table();
    foreach (table_entries[q]) begin
      table_entries[q].length = LEN_W'($urandom_range(0, CELL_DEPTH));
      table_entries[q].full = table_entries[q].length >= LEN_W'(FRAME_CELLS);
      table_entries[q].head = CELL_W'($urandom());
      table_entries[q].tail = CELL_W'($urandom());
      table_entries[q].descriptor = DESC_W'($urandom());
    end
    free_cells = LEN_W'($urandom_range(0, CELL_DEPTH));
  endtask

  task automatic request(logic write, logic [11:0] address, logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'($urandom_range(0, 1));
    reg_addr = 12'($urandom());
    reg_wdata = $urandom();
    @(negedge clk);
    repeat (REQUEST_GAP + $urandom_range(0, 1) * $urandom_range(0, 6)) @(negedge clk);
  endtask

  function automatic logic [11:0] random_address();
    int pick = $urandom_range(0, 9);
    logic [11:0] address;
    if (pick < 7) begin
      address = 12'(4 * $urandom_range(0, 11));
    end else if (pick < 9) begin
      address = 12'(4 * $urandom_range(0, 15));
    end else begin
      address = 12'($urandom());
    end
    address[1:0] = 2'($urandom());
    return address;
  endfunction

  initial begin
    cycle = 0;
    errors = 0;
    reads = 0;
    writes = 0;
    counter_reads = 0;
    queue_reads = 0;
    clears_with_event = 0;
    pending = 1'b0;
    foreach (event_share[c]) event_share[c] = 50;
    fill_table();

    // requests in reset are never acknowledged
    repeat (2) @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 12'h000;
    @(negedge clk);
    reg_req = 1'b0;
    repeat (3) @(negedge clk);
    if ($isunknown({reg_ack, reg_rdata, ingress_enable, queue_index})) begin
      $error("outputs unknown in reset");
      errors++;
    end
    rst_n = 1'b1;
    @(negedge clk);

    // reset values
    for (int word = 0; word < 12; word++) begin
      request(1'b0, 12'(4 * word), 32'd0);
    end

    // every queue through the window, each read right behind its index write
    for (int q = 0; q < QUEUES; q++) begin
      request(1'b1, 12'h020, 32'($urandom()) & ~32'h7F | 32'(q));
      request(1'b0, 12'h024, 32'd0);
      request(1'b0, 12'h028, 32'd0);
      request(1'b0, 12'h02C, 32'd0);
    end

    // ingress enable off and on, and writes to read-only and unmapped words
    request(1'b1, 12'h000, 32'hFFFF_FFFE);
    request(1'b0, 12'h000, 32'd0);
    request(1'b1, 12'h004, 32'hFFFF_FFFF);
    request(1'b1, 12'h024, 32'hFFFF_FFFF);
    request(1'b1, 12'h01C, 32'hFFFF_FFFF);
    request(1'b1, 12'hFFC, 32'hFFFF_FFFF);
    request(1'b0, 12'h004, 32'd0);
    request(1'b0, 12'h01C, 32'd0);
    request(1'b0, 12'hFFC, 32'd0);
    request(1'b1, 12'h003, 32'h0000_0001);
    request(1'b0, 12'h000, 32'd0);

    // counters: clears under a steady stream of events, then near the wrap
    foreach (event_share[c]) event_share[c] = 100;
    for (int c = 0; c < 5; c++) begin
      request(1'b1, 12'(8 + 4 * c), 32'd0);
      request(1'b0, 12'(8 + 4 * c), 32'd0);
    end
    foreach (event_share[c]) event_share[c] = 0;
    repeat (2) @(negedge clk);
    force dut.count[0] = 32'hFFFF_FFFD;
    force dut.count[1] = 32'hFFFF_FFFD;
    force dut.count[2] = 32'hFFFF_FFFD;
    force dut.count[3] = 32'hFFFF_FFFD;
    force dut.count[4] = 32'hFFFF_FFFD;
    @(negedge clk);
    release dut.count[0];
    release dut.count[1];
    release dut.count[2];
    release dut.count[3];
    release dut.count[4];
    foreach (model_count[c]) model_count[c] = 32'hFFFF_FFFD;
    foreach (event_share[c]) event_share[c] = 100;
    repeat (5) @(negedge clk);
    for (int c = 0; c < 5; c++) begin
      request(1'b0, 12'(8 + 4 * c), 32'd0);
    end

    // random traffic
    for (int n = 0; n < REQUESTS; n++) begin
      if (n % 500 == 0) begin
        foreach (event_share[c]) event_share[c] = $urandom_range(0, 100);
      end
      if ($urandom_range(0, 99) == 0) begin
        fill_table();
      end
      request(1'($urandom_range(0, 2) == 0), random_address(), $urandom());
    end

    repeat (4) @(negedge clk);
    $display("slice_regs_tb: %0d reads (%0d counter, %0d queue), %0d writes, %0d clears with an event, %0d errors",
             reads, counter_reads, queue_reads, writes, clears_with_event, errors);
    if (errors != 0 || reads < REQUESTS / 2) begin
      $fatal(1, "slice_regs_tb FAILED");
    end
    $display("slice_regs_tb PASSED");
    $finish;
  end

endmodule
