// Unit testbench of queue_select against a behavioural model of the select rule

module queue_select_tb;

  import itm_pkg::*;

  localparam int LATENCY = 3;
  localparam int RANDOM_SNAPSHOTS = 4000;

  typedef struct {
    logic [QUEUES-1:0] full;
    logic [QUEUES-1:0] nonempty;
    logic [QUEUES-1:0] backlog;
    int                length [QUEUES];
  } snapshot_t;

  typedef struct {
    logic             some;
    logic             full;
    logic [QUEUE_W-1:0] queue;
    int               start_cycle;
  } result_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [QUEUES-1:0] full = '0;
  logic [QUEUES-1:0] nonempty = '0;
  logic [QUEUES*LEN_W-1:0] length = '0;
  logic [QUEUES-1:0] backlog = '0;
  logic grant_taken = 1'b0;
  logic result_valid;
  logic result_some;
  logic [QUEUE_W-1:0] result_queue;
  logic result_full;

  queue_select dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .full         (full),
    .nonempty     (nonempty),
    .length       (length),
    .backlog      (backlog),
    .grant_taken  (grant_taken),
    .result_valid (result_valid),
    .result_some  (result_some),
    .result_queue (result_queue),
    .result_full  (result_full)
  );

  always #1 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int round_robin_results = 0;
  int longest_results = 0;
  int idle_results = 0;
  int pointer_moves = 0;

  // model state: the bit-reversed position of the last full queue granted
  int model_pointer = QUEUES - 1;
  result_t expected [$];
  result_t last_result = '{some: 1'b0, full: 1'b0, queue: '0, start_cycle: 0};

  function automatic int bit_reverse(int value);
    int reversed = 0;
    for (int b = 0; b < QUEUE_W; b++) begin
      if (value[b]) begin
        reversed |= 1 << (QUEUE_W - 1 - b);
      end
    end
    return reversed;
  endfunction

  // select rule
  function automatic result_t select_model(snapshot_t snap, int pointer);
    result_t result = '{some: 1'b0, full: 1'b0, queue: '0, start_cycle: 0};
    int best = -1;
    for (int step = 1; step <= QUEUES; step++) begin
      int q = bit_reverse((pointer + step) % QUEUES);
      if (snap.full[q]) begin
        result.some = 1'b1;
        result.full = 1'b1;
        result.queue = q[QUEUE_W-1:0];
        return result;
      end
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (snap.nonempty[q] && !snap.backlog[q] && (best < 0 || snap.length[q] > snap.length[best])) begin
        best = q;
      end
    end
    if (best >= 0) begin
      result.some = 1'b1;
      result.queue = best[QUEUE_W-1:0];
    end
    return result;
  endfunction

  // snapshots
  function automatic snapshot_t make_snapshot(int lengths [QUEUES], logic [QUEUES-1:0] backlog_bits);
    snapshot_t snap;
    for (int q = 0; q < QUEUES; q++) begin
      snap.length[q] = lengths[q];
      snap.full[q] = lengths[q] >= FRAME_CELLS;
      snap.nonempty[q] = lengths[q] != 0;
    end
    snap.backlog = backlog_bits;
    return snap;
  endfunction

  function automatic snapshot_t random_snapshot();
    int lengths [QUEUES];
    logic [QUEUES-1:0] backlog_bits;
    int occupied = $urandom_range(0, 100);
    int full_share = ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(0, 20);
    int backlog_share = $urandom_range(0, 100);
    int short_top = $urandom_range(1, FRAME_CELLS - 1);
    for (int q = 0; q < QUEUES; q++) begin
      lengths[q] = 0;
      if ($urandom_range(0, 99) < occupied) begin
        if ($urandom_range(0, 99) < full_share) begin
          lengths[q] = ($urandom_range(0, 3) == 0) ? $urandom_range(FRAME_CELLS, CELL_DEPTH) : $urandom_range(FRAME_CELLS, 24);
        end else begin
          lengths[q] = $urandom_range(1, short_top);
        end
      end
      backlog_bits[q] = $urandom_range(0, 99) < backlog_share;
    end
    return make_snapshot(lengths, backlog_bits);
  endfunction

  task automatic drive_noise();
    for (int q = 0; q < QUEUES; q++) begin
      full[q] = 1'($urandom_range(0, 1));
      nonempty[q] = 1'($urandom_range(0, 1));
      backlog[q] = 1'($urandom_range(0, 1));
      length[q*LEN_W +: LEN_W] = LEN_W'($urandom_range(0, CELL_DEPTH));
    end
  endtask

  task automatic drive_snapshot(snapshot_t snap);
    full = snap.full;
    nonempty = snap.nonempty;
    backlog = snap.backlog;
    for (int q = 0; q < QUEUES; q++) begin
      length[q*LEN_W +: LEN_W] = LEN_W'(snap.length[q]);
    end
  endtask

  // One select, driven on the falling edge. The snapshot is on the inputs only in the cycle of
  // start, with noise in every other cycle. A grant of the previous result may come before start
  // or with it.
  task automatic run_select(snapshot_t snap, bit take_grant, bit grant_with_start);
    int gap = $urandom_range(0, 4);
    if (take_grant && !grant_with_start) begin
      grant_taken = 1'b1;
      @(negedge clk);
      grant_taken = 1'b0;
    end
    repeat (gap) @(negedge clk);
    drive_snapshot(snap);
    start = 1'b1;
    grant_taken = take_grant && grant_with_start;
    @(negedge clk);
    start = 1'b0;
    grant_taken = 1'b0;
    drive_noise();
    repeat (LATENCY) @(negedge clk);
    while (expected.size() != 0) @(negedge clk);
    @(negedge clk);
  endtask

  // model updates and checks, sampled at every rising edge
  always @(posedge clk) begin
    snapshot_t snap;
    result_t result;
    result_t want;
    if (rst_n) begin
      if (grant_taken && last_result.full) begin
        model_pointer = bit_reverse(int'(last_result.queue));
        pointer_moves++;
      end
      if (start) begin
        snap.full = full;
        snap.nonempty = nonempty;
        snap.backlog = backlog;
        for (int q = 0; q < QUEUES; q++) begin
          snap.length[q] = int'(length[q*LEN_W +: LEN_W]);
        end
        result = select_model(snap, model_pointer);
        result.start_cycle = cycle;
        expected.push_back(result);
      end
      if (result_valid) begin
        if (expected.size() == 0) begin
          $error("cycle %0d: result_valid with no select running", cycle);
          errors++;
        end else begin
          want = expected.pop_front();
          if (cycle - want.start_cycle != LATENCY) begin
            $error("cycle %0d: result %0d cycles after start, expected %0d", cycle, cycle - want.start_cycle, LATENCY);
            errors++;
          end
          if (result_some !== want.some || result_full !== want.full || (want.some && result_queue !== want.queue)) begin
            $error("cycle %0d: got some %0b full %0b queue %0d, expected some %0b full %0b queue %0d",
                   cycle, result_some, result_full, result_queue, want.some, want.full, want.queue);
            errors++;
          end
          if (want.full) begin
            round_robin_results++;
          end else if (want.some) begin
            longest_results++;
          end else begin
            idle_results++;
          end
          checked++;
          last_result = want;
        end
      end
      if (expected.size() > 0 && cycle - expected[0].start_cycle > LATENCY) begin
        $error("cycle %0d: no result for the start in cycle %0d", cycle, expected[0].start_cycle);
        errors++;
        void'(expected.pop_front());
      end
    end
    cycle++;
  end

  initial begin
    int lengths [QUEUES];
    logic [QUEUES-1:0] no_backlog;
    logic [QUEUES-1:0] all_backlog;

    no_backlog = '0;
    all_backlog = '1;

    drive_noise();
    repeat (4) @(negedge clk);
    if ($isunknown({result_valid, result_some, result_full, result_queue})) begin
      $error("outputs unknown in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // all empty
    foreach (lengths[q]) lengths[q] = 0;
    run_select(make_snapshot(lengths, no_backlog), 0, 0);

    // one queue, then ties to the lowest queue
    lengths[77] = 3;
    run_select(make_snapshot(lengths, no_backlog), 0, 0);
    lengths[90] = 3;
    lengths[12] = 3;
    run_select(make_snapshot(lengths, no_backlog), 0, 0);
    lengths[127] = 7;
    lengths[126] = 7;
    run_select(make_snapshot(lengths, no_backlog), 0, 0);
    lengths[0] = 7;
    run_select(make_snapshot(lengths, no_backlog), 0, 0);

    // backlog masking
    begin
      logic [QUEUES-1:0] masked;
      masked = '0;
      masked[0] = 1'b1;
      masked[126] = 1'b1;
      run_select(make_snapshot(lengths, masked), 0, 0);
      masked[127] = 1'b1;
      run_select(make_snapshot(lengths, masked), 0, 0);
      run_select(make_snapshot(lengths, all_backlog), 0, 0);
    end

    // every queue at every short length
    for (int value = 1; value < FRAME_CELLS; value++) begin
      foreach (lengths[q]) lengths[q] = value;
      run_select(make_snapshot(lengths, no_backlog), 0, 0);
    end
    foreach (lengths[q]) lengths[q] = q % FRAME_CELLS;
    run_select(make_snapshot(lengths, no_backlog), 0, 0);

    // the first full search after reset starts at queue 0
    foreach (lengths[q]) lengths[q] = 5;
    lengths[0] = FRAME_CELLS;
    lengths[127] = FRAME_CELLS;
    run_select(make_snapshot(lengths, no_backlog), 0, 0);

    // full queues: the pointer moves only on a grant
    foreach (lengths[q]) lengths[q] = 5;
    lengths[1] = FRAME_CELLS;
    lengths[64] = 9;
    lengths[96] = CELL_DEPTH;
    lengths[3] = 16;
    run_select(make_snapshot(lengths, no_backlog), 0, 0);
    run_select(make_snapshot(lengths, no_backlog), 0, 0);
    run_select(make_snapshot(lengths, no_backlog), 1, 0);
    run_select(make_snapshot(lengths, no_backlog), 1, 1);
    run_select(make_snapshot(lengths, no_backlog), 0, 0);
    run_select(make_snapshot(lengths, no_backlog), 1, 0);
    run_select(make_snapshot(lengths, no_backlog), 1, 0);
    run_select(make_snapshot(lengths, no_backlog), 1, 1);
    run_select(make_snapshot(lengths, no_backlog), 1, 0);

    // a full queue with its backlog bit set is still served
    run_select(make_snapshot(lengths, all_backlog), 1, 0);
    run_select(make_snapshot(lengths, all_backlog), 1, 0);

    // a grant of a longest-queue result leaves the pointer alone
    foreach (lengths[q]) lengths[q] = 0;
    lengths[40] = 2;
    run_select(make_snapshot(lengths, no_backlog), 1, 0);
    run_select(make_snapshot(lengths, no_backlog), 1, 0);
    lengths[5] = FRAME_CELLS;
    lengths[120] = FRAME_CELLS;
    run_select(make_snapshot(lengths, no_backlog), 1, 0);
    run_select(make_snapshot(lengths, no_backlog), 1, 0);

    // one full queue wraps onto itself, with every other queue at 7
    foreach (lengths[q]) lengths[q] = FRAME_CELLS - 1;
    lengths[127] = FRAME_CELLS;
    run_select(make_snapshot(lengths, no_backlog), 1, 0);
    run_select(make_snapshot(lengths, no_backlog), 1, 1);
    run_select(make_snapshot(lengths, no_backlog), 1, 0);

    // every queue full: one full turn visits them in bit-reversed order
    foreach (lengths[q]) lengths[q] = FRAME_CELLS + q;
    for (int turn = 0; turn < QUEUES + 2; turn++) begin
      run_select(make_snapshot(lengths, no_backlog), 1, turn % 3 == 0);
    end

    // random snapshots and grants
    for (int n = 0; n < RANDOM_SNAPSHOTS; n++) begin
      run_select(random_snapshot(), $urandom_range(0, 2) != 0, $urandom_range(0, 1) == 1);
    end

    // back-to-back starts, one every cycle and every other cycle
    for (int spacing = 1; spacing <= 2; spacing++) begin
      for (int n = 0; n < 40; n++) begin
        drive_snapshot(random_snapshot());
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        drive_noise();
        repeat (spacing - 1) @(negedge clk);
      end
      repeat (LATENCY) @(negedge clk);
      while (expected.size() != 0) @(negedge clk);
      @(negedge clk);
    end

    repeat (LATENCY + 2) @(negedge clk);
    $display("queue_select_tb: %0d results checked (%0d round-robin, %0d longest, %0d idle), %0d pointer moves, %0d errors",
             checked, round_robin_results, longest_results, idle_results, pointer_moves, errors);
    if (errors != 0 || checked < RANDOM_SNAPSHOTS) begin
      $fatal(1, "queue_select_tb FAILED");
    end
    $display("queue_select_tb PASSED");
    $finish;
  end

endmodule
