// Unit testbench of the port slice alone, driving frame_start, frame_go and backlog like the distributor
`timescale 1ns/1ps
module tb;
  import itm_pkg::*;

  localparam int FRAME_OFFSET = 5;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    in_valid = 1'b0;
  logic                    in_first = 1'b0;
  logic [BEAT_W-1:0]       in_data = '0;
  logic                    in_ready;
  logic                    cell_valid;
  logic                    cell_first;
  logic                    cell_pad;
  logic [BEAT_W-1:0]       cell_data;
  logic                    frame_start = 1'b0;
  logic                    frame_go = 1'b0;
  logic [QUEUES-1:0]       backlog = '0;
  logic                    reg_req = 1'b0;
  logic                    reg_write = 1'b0;
  logic [11:0]             reg_addr = '0;
  logic [31:0]             reg_wdata = '0;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic [SLICE_CHAINS-1:0] scan_out;

  always #0.625 clk = !clk;

  itm_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .cell_valid  (cell_valid),
    .cell_first  (cell_first),
    .cell_pad    (cell_pad),
    .cell_data   (cell_data),
    .frame_start (frame_start),
    .frame_go    (frame_go),
    .backlog     (backlog),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // cycle count and frame source
  int  cycle = 0;
  int  errors = 0;
  bit  go_setting = 1'b1;
  bit  frames_on = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    frame_start <= frames_on && (cycle + 1) % FRAME_CYCLES == FRAME_OFFSET;
    frame_go <= frames_on && go_setting && (cycle + 1) % FRAME_CYCLES == FRAME_OFFSET;
  end

  // scoreboard
  typedef struct {
    int                  id;
    int                  accepted;
    logic [DESC_W-1:0]   desc;
    logic [BEAT_W-65:0]  low_payload;
    logic [BEAT_W-1:0]   high_beat;
  } cell_t;

  cell_t expected [QUEUES][$];
  int    cells_in = 0;
  int    cells_out = 0;
  int    pads_out = 0;
  int    frames_out = 0;
  int    next_id = 1;

  function automatic logic [BEAT_W-1:0] payload_word(input int id, input int salt);
    logic [BEAT_W-1:0] word;
    for (int w = 0; w < BEAT_W / 32; w++) begin
      word[w*32 +: 32] = 32'(id) * 32'h9E37_79B9 + 32'(w * 7 + salt) * 32'h85EB_CA6B;
    end
    return word;
  endfunction

  // line source
  // The driver presents beats at the falling edge, where in_ready is stable, and the test
  // sequence acts just after the falling edge, so the two never race.
  typedef struct {
    bit                first;
    logic [BEAT_W-1:0] data;
    int                gap;
  } beat_t;

  beat_t line_beats [$];
  int    line_gap = 0;
  int    last_accepted = 0;

  always @(negedge clk) begin
    if (line_gap > 0) begin
      line_gap--;
      in_valid = 1'b0;
    end else if (line_beats.size() > 0) begin
      in_valid = 1'b1;
      in_first = line_beats[0].first;
      in_data = line_beats[0].data;
      if (in_ready) begin
        last_accepted = cycle;
        line_gap = line_beats[0].gap;
        void'(line_beats.pop_front());
      end
    end else begin
      in_valid = 1'b0;
      in_first = 1'b0;
    end
  end

  task automatic step();
    @(negedge clk);
    #0.1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  task automatic send_beat(input bit first, input logic [BEAT_W-1:0] data, input int gap, output int accepted);
    beat_t beat;
    beat.first = first;
    beat.data = data;
    beat.gap = gap;
    line_beats.push_back(beat);
    while (line_beats.size() != 0) begin
      step();
    end
    accepted = last_accepted;
  endtask

  task automatic send_cell(input int queue, input int gap);
    cell_t             entry;
    logic [BEAT_W-1:0] header;
    int                accepted;
    entry.id = next_id;
    next_id++;
    // An odd multiplier keeps the descriptors distinct and sets every bit of the field.
    entry.desc = DESC_W'(32'(entry.id) * 32'h0093_5A6D + 32'h00A5_0C3F);
    header = payload_word(entry.id, 1);
    header[QUEUE_W-1:0] = QUEUE_W'(queue);
    header[7] = 1'b1;
    header[8 +: DESC_W] = entry.desc;
    entry.low_payload = header[BEAT_W-1:64];
    entry.high_beat = payload_word(entry.id, 2);
    send_beat(1'b1, header, gap, accepted);
    send_beat(1'b0, entry.high_beat, 0, accepted);
    entry.accepted = accepted;
    expected[queue].push_back(entry);
    cells_in++;
  endtask

  // output monitor
  int  frame_queue_start [$];
  int  frame_number = 0;
  bit  frame_active;
  int  frame_q;
  int  frame_n;
  bit  frame_pad [FRAME_CELLS];
  cell_t frame_cell [FRAME_CELLS];

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int counted(input int queue, input int start);
    int count = 0;
    foreach (expected[queue][i]) begin
      if (expected[queue][i].accepted <= start - 2) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(posedge clk) begin
    int start;
    int beat;
    int slot;
    int length;
    if (frame_start && frame_go) begin
      frame_queue_start.push_back(cycle);
    end
    if (frame_queue_start.size() == 0 || cycle < frame_queue_start[0] + FRAME_LATENCY) begin
      if (cell_valid) begin
        fail("cell_valid outside a frame window");
      end
    end else begin
      start = frame_queue_start[0];
      beat = cycle - start - FRAME_LATENCY;
      slot = beat / 2;
      if (beat == 0) begin
        frame_active = cell_valid;
        if (cell_valid) begin
          frame_q = int'(cell_data[6:0]);
          frame_n = int'(cell_data[14:11]);
          length = counted(frame_q, start);
          if (frame_n < 1 || frame_n > FRAME_CELLS || frame_n != (length < FRAME_CELLS ? length : FRAME_CELLS)) begin
            fail($sformatf("frame of queue %0d has n = %0d, expected min(8, %0d)", frame_q, frame_n, length));
          end
          if (int'(cell_data[63:48]) != frame_number % 65536) begin
            fail($sformatf("frame number %0d, expected %0d", cell_data[63:48], frame_number));
          end
          frame_number++;
          frames_out++;
          for (int k = 0; k < FRAME_CELLS; k++) begin
            frame_pad[k] = k >= frame_n;
            if (k < frame_n && expected[frame_q].size() > 0) begin
              frame_cell[k] = expected[frame_q].pop_front();
            end else if (k < frame_n) begin
              fail($sformatf("queue %0d sent a cell that was never accepted", frame_q));
              frame_pad[k] = 1'b1;
            end
          end
        end
      end else if (cell_valid != frame_active) begin
        fail($sformatf("cell_valid %0b on beat %0d of a frame", cell_valid, beat));
      end
      if (frame_active && cell_valid) begin
        if (cell_first != (beat % 2 == 0)) begin
          fail($sformatf("cell_first %0b on beat %0d", cell_first, beat));
        end
        if (cell_pad != frame_pad[slot] && slot < frame_n) begin
          fail($sformatf("cell_pad %0b on beat %0d", cell_pad, beat));
        end
        if (slot >= frame_n && !cell_pad) begin
          fail($sformatf("pad slot %0d without cell_pad", slot));
        end
        if (beat % 2 == 0) begin
          if (int'(cell_data[6:0]) != frame_q || int'(cell_data[14:11]) != frame_n) begin
            fail("queue or n differs inside a frame");
          end
          if (int'(cell_data[10:8]) != slot || cell_data[7] != (slot >= frame_n)) begin
            fail($sformatf("slot %0d header has slot %0d pad %0b", slot, cell_data[10:8], cell_data[7]));
          end
          if (cell_data[15] || cell_data[47:40] != '0) begin
            fail("reserved header bits set");
          end
          if (int'(cell_data[63:48]) != (frame_number - 1) % 65536) begin
            fail("frame number differs inside a frame");
          end
          if (slot >= frame_n) begin
            if (cell_data[39:16] != '0 || cell_data[BEAT_W-1:64] != '0) begin
              fail($sformatf("pad slot %0d has descriptor or payload", slot));
            end
            pads_out++;
          end else begin
            if (cell_data[39:16] != frame_cell[slot].desc) begin
              fail($sformatf("queue %0d slot %0d descriptor %h, expected %h of cell %0d", frame_q, slot,
                             cell_data[39:16], frame_cell[slot].desc, frame_cell[slot].id));
            end
            if (cell_data[BEAT_W-1:64] != frame_cell[slot].low_payload) begin
              fail($sformatf("queue %0d slot %0d payload is not that of cell %0d", frame_q, slot, frame_cell[slot].id));
            end
            cells_out++;
          end
        end else begin
          if (slot >= frame_n) begin
            if (cell_data != '0) begin
              fail($sformatf("pad slot %0d second beat is not zero", slot));
            end
          end else if (cell_data != frame_cell[slot].high_beat) begin
            fail($sformatf("queue %0d slot %0d second beat is not that of cell %0d", frame_q, slot, frame_cell[slot].id));
          end
        end
      end
      if (beat == 2 * FRAME_CELLS - 1) begin
        void'(frame_queue_start.pop_front());
      end
    end
  end

  // register bus
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    step();
    reg_req = 1'b0;
    while (!reg_ack && waited < 10) begin
      step();
      waited++;
    end
    if (!reg_ack) begin
      fail($sformatf("no acknowledgement for address %h", addr));
    end
    rdata = reg_rdata;
    step();
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    reg_access(1'b0, addr, 32'd0, rdata);
    if (rdata != value) begin
      fail($sformatf("%s reads %0d, expected %0d", name, rdata, value));
    end
  endtask

  // internal checks and coverage
  int hit_enqueue_emptying = 0;
  int hit_forward = 0;
  int hit_emptying_grant = 0;
  int hit_pop = 0;
  int hit_push = 0;
  int hit_return = 0;
  int hit_chase_after_link = 0;
  int hit_recycle_full = 0;
  int hit_return_full = 0;
  int link_written [CELL_DEPTH];

  initial begin
    foreach (link_written[c]) begin
      link_written[c] = -4;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_queue_table.enq_valid && dut.u_queue_table.grant_valid
          && dut.u_queue_table.enq_queue == dut.u_queue_table.grant_queue
          && dut.u_queue_table.entry_length[dut.u_queue_table.grant_queue] <= LEN_W'(FRAME_CELLS)) begin
        hit_enqueue_emptying++;
      end
      if (dut.u_queue_table.grant_valid
          && dut.u_queue_table.entry_length[dut.u_queue_table.grant_queue] <= LEN_W'(FRAME_CELLS)) begin
        hit_emptying_grant++;
      end
      if (dut.u_frame_builder.forward && dut.u_frame_builder.phase_one) begin
        hit_forward++;
      end
      if (dut.u_buffer_manager.pop) begin
        hit_pop++;
      end
      if (dut.u_buffer_manager.push) begin
        hit_push++;
      end
      if (dut.u_buffer_manager.return_valid && !dut.u_buffer_manager.even_cycle) begin
        hit_return++;
      end
      if (dut.u_buffer_manager.link_valid && !dut.u_buffer_manager.even_cycle) begin
        link_written[dut.u_buffer_manager.link_addr] = cycle;
      end
      if (dut.u_buffer_manager.recycle_valid && dut.u_buffer_manager.recycle_full) begin
        hit_recycle_full++;
        if (dut.u_buffer_manager.return_valid) begin
          hit_return_full++;
        end
      end
      if (dut.chase_read && link_written[dut.chase_cell] == cycle - 1) begin
        hit_chase_after_link++;
      end
      if (dut.head_write_valid && dut.write_valid) begin
        fail("head write and enqueue share the head lines in one cycle");
      end
      if (dut.write_valid && !dut.u_buffer_manager.alloc_valid) begin
        fail("cell written without an allocated cell");
      end
      if (dut.u_buffer_manager.return_valid && dut.u_buffer_manager.overflow && !dut.u_buffer_manager.push) begin
        fail("recycled cell lost behind a blocked free-list push");
      end
      if (dut.u_buffer_manager.push && dut.u_buffer_manager.pop_data) begin
        fail("free-list push and pop result in one cycle");
      end
      if (dut.u_buffer_manager.even_cycle && dut.fetch_valid) begin
        fail("cell buffer read in a write cycle");
      end
      if (!dut.u_buffer_manager.even_cycle && dut.write_valid) begin
        fail("cell buffer write in a read cycle");
      end
    end
  end

  // helpers
  function automatic int total_expected();
    int total = 0;
    for (int q = 0; q < QUEUES; q++) begin
      total += expected[q].size();
    end
    return total;
  endfunction

  task automatic drain();
    int waited = 0;
    while (total_expected() != 0 && waited < 40000) begin
      step();
      waited++;
    end
    if (total_expected() != 0) begin
      fail($sformatf("%0d cells never left the slice", total_expected()));
    end
    idle(2 * FRAME_CYCLES + FRAME_LATENCY);
  endtask

  task automatic wait_frame_phase(input int phase);
    while ((cycle + 1) % FRAME_CYCLES != phase) begin
      step();
    end
  endtask

  // test sequence
  initial begin
    logic [31:0] rdata;
    int          accepted;
    int          orphans;
    int          stream_start;
    int          stream_cycles;

    idle(5);
    rst_n = 1'b1;
    idle(3);
    frames_on = 1'b1;
    while (!in_ready) begin
      step();
    end
    $display("in_ready rose at cycle %0d", cycle);

    // random traffic over a few queues, with gaps between the beats
    for (int i = 0; i < 1500; i++) begin
      send_cell(($urandom % 4 == 0) ? $urandom % QUEUES : $urandom % 6, ($urandom % 4 == 0) ? $urandom % 3 : 0);
      if ($urandom % 5 == 0) begin
        idle($urandom % 4);
      end
      if (i % 97 == 0) begin
        backlog = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    backlog = '0;
    drain();
    $display("random traffic done at cycle %0d: %0d cells, %0d frames", cycle, cells_out, frames_out);

    // full-rate stream to 32 queues
    stream_start = cycle;
    for (int i = 0; i < 1200; i++) begin
      send_cell(($urandom % 32) * 4, 0);
    end
    stream_cycles = cycle - stream_start;
    drain();
    $display("full-rate traffic done at cycle %0d: 1200 cells taken in %0d cycles", cycle, stream_cycles);
    if (stream_cycles > 2 * 1200 + 40) begin
      fail("the line was not served at one cell per two cycles");
    end

    // an enqueue in the cycle of a grant that empties the queue
    for (int round = 0; round < 4; round++) begin
      go_setting = 1'b0;
      for (int i = 0; i < 5 + round; i++) begin
        send_cell(9, 0);
      end
      wait_frame_phase(FRAME_OFFSET);
      idle(1);
      go_setting = 1'b1;
      // data beat at the port in the cycle before the frame_start cycle
      wait_frame_phase(FRAME_OFFSET - 2);
      send_cell(9, 0);
      drain();
    end
    if (hit_enqueue_emptying == 0) begin
      fail("no enqueue met an emptying grant of its queue");
    end

    // a queue of exactly 8, with a cell right after the grant
    go_setting = 1'b0;
    for (int i = 0; i < 8; i++) begin
      send_cell(10, 0);
    end
    wait_frame_phase(FRAME_OFFSET);
    idle(1);
    go_setting = 1'b1;
    wait_frame_phase(FRAME_OFFSET + 1);
    send_cell(10, 0);
    drain();

    // a second cell whose link word is written in the cycle before the grant's first hop reads it
    for (int lead = 3; lead <= 4; lead++) begin
      go_setting = 1'b0;
      send_cell(11, 0);
      wait_frame_phase(FRAME_OFFSET);
      idle(1);
      go_setting = 1'b1;
      wait_frame_phase(FRAME_OFFSET - lead);
      send_cell(11, 0);
      drain();
    end
    if (hit_chase_after_link == 0) begin
      fail("no chase read came in the cycle after its link write");
    end

    // back-to-back grants of one queue with 9 and with 17 cells
    for (int size = 9; size <= 17; size += 8) begin
      go_setting = 1'b0;
      for (int i = 0; i < size; i++) begin
        send_cell(20, 0);
      end
      wait_frame_phase(FRAME_OFFSET);
      idle(1);
      go_setting = 1'b1;
      drain();
    end
    if (hit_forward < 3) begin
      fail($sformatf("the last hop was forwarded only %0d times", hit_forward));
    end

    // one cell per queue per frame
    for (int i = 0; i < 24; i++) begin
      wait_frame_phase((FRAME_OFFSET + 3 + i) % FRAME_CYCLES);
      send_cell(33 + i % 2, i % 2);
      idle(FRAME_CYCLES - 4);
    end
    drain();
    $display("directed queue cases done at cycle %0d", cycle);

    // ingress pauses for one or two frames while frames drain, so the recycle FIFO fills, and then
    // resumes with short gaps while the frames go on
    for (int pause = 1; pause <= 2; pause++) begin
      go_setting = 1'b0;
      for (int i = 0; i < 64; i++) begin
        send_cell(64 + i % 4, 0);
      end
      go_setting = 1'b1;
      idle(pause * FRAME_CYCLES);
      for (int i = 0; i < 96; i++) begin
        send_cell(68 + $urandom % 8, ($urandom % 3 == 0) ? 1 : 0);
      end
      drain();
    end
    if (hit_recycle_full == 0 || hit_return_full == 0) begin
      fail($sformatf("recycle FIFO full %0d times, %0d of them with the return register busy", hit_recycle_full,
                     hit_return_full));
    end
    $display("ingress pause cases done at cycle %0d", cycle);

    // fill one queue with all 512 cells, twice
    for (int round = 0; round < 2; round++) begin
      go_setting = 1'b0;
      for (int i = 0; i < CELL_DEPTH; i++) begin
        send_cell(5, 0);
      end
      idle(3);
      if (dut.u_buffer_manager.free_cells != '0) begin
        fail($sformatf("%0d cells still free after a 512-cell fill", dut.u_buffer_manager.free_cells));
      end
      reg_access(1'b1, 12'h020, 32'd5, rdata);
      idle(4);
      reg_expect(12'h024, 32'h0001_0200, "QUEUE_LENGTH");
      reg_expect(12'h028, {7'd0, dut.u_queue_table.entry_tail[5], 7'd0, dut.u_queue_table.entry_head[5]}, "QUEUE_POINTERS");
      reg_expect(12'h02C, {8'd0, dut.u_queue_table.entry_desc[5]}, "QUEUE_DESCRIPTOR");
      for (int i = 0; i < 64; i++) begin
        step();
        if (in_ready) begin
          fail("in_ready high with every cell claimed");
          break;
        end
      end
      go_setting = 1'b1;
      send_cell(5, 0);
      drain();
      $display("512-cell fill %0d done at cycle %0d", round, cycle);
    end
    if (hit_pop == 0 || hit_push == 0) begin
      fail($sformatf("free list not exercised: %0d pops, %0d pushes", hit_pop, hit_push));
    end

    // orphan beats
    reg_access(1'b1, 12'h014, 32'd0, rdata);
    send_beat(1'b0, payload_word(0, 3), 2, accepted);
    send_beat(1'b1, payload_word(0, 4), 0, accepted);
    send_cell(40, 0);
    send_beat(1'b0, payload_word(0, 5), 0, accepted);
    send_beat(1'b0, payload_word(0, 6), 0, accepted);
    send_cell(40, 2);
    drain();
    reg_access(1'b0, 12'h014, 32'd0, rdata);
    orphans = int'(rdata);
    if (orphans != 4) begin
      fail($sformatf("ORPHANS reads %0d, expected 4", orphans));
    end

    // counters and an empty queue's view
    reg_expect(12'h028, 32'd0, "QUEUE_POINTERS of an empty queue");
    reg_expect(12'h004, 32'(CELL_DEPTH), "FREE_CELLS");
    reg_expect(12'h008, 32'(cells_in), "CELLS_IN");
    reg_expect(12'h00C, 32'(cells_out), "CELLS_OUT");
    reg_expect(12'h010, 32'(pads_out), "PADS_OUT");
    reg_expect(12'h018, 32'(frames_out), "FRAMES");

    $display("cells %0d in, %0d out, %0d pads, %0d frames", cells_in, cells_out, pads_out, frames_out);
    $display("enqueue with emptying grant %0d, emptying grants %0d, forwarded hops %0d", hit_enqueue_emptying,
             hit_emptying_grant, hit_forward);
    $display("free-list pops %0d, pushes %0d, returns waiting %0d", hit_pop, hit_push, hit_return);
    $display("chase reads in the cycle after their link write %0d", hit_chase_after_link);
    $display("recycled cells meeting a full FIFO %0d, of which with the return register busy %0d", hit_recycle_full,
             hit_return_full);
    if (errors == 0 && cells_in == cells_out) begin
      $display("itm_slice unit: pass");
    end else begin
      $display("itm_slice unit: FAIL (%0d errors)", errors);
      $fatal(1, "itm_slice unit test failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "itm_slice unit test timed out");
  end

endmodule
