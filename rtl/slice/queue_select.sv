// Picks the queue that the next frame grants, from a snapshot of the queue table taken at start.
// Full queues are served round-robin in bit-reversed queue order, beginning after the last full
// queue that was granted. When no queue is full, the longest nonempty queue whose backlog bit is
// clear wins, with ties to the lowest queue number. result_valid follows start by three cycles.
module queue_select
  import itm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [QUEUES-1:0]       full,
  input  logic [QUEUES-1:0]       nonempty,
  input  logic [QUEUES*LEN_W-1:0] length,
  input  logic [QUEUES-1:0]       backlog,
  input  logic                    grant_taken,
  output logic                    result_valid,
  output logic                    result_some,
  output logic [QUEUE_W-1:0]      result_queue,
  output logic                    result_full
);

  // The longest-queue search only counts when no queue is full, and then every length is below
  // FRAME_CELLS, so we keep just the low bits of each length.
  localparam int SHORT_W = $clog2(FRAME_CELLS);
  localparam int GROUP = 8;
  localparam int GROUPS = QUEUES / GROUP;

  function automatic logic [QUEUE_W-1:0] bit_reverse(input logic [QUEUE_W-1:0] value);
    for (int b = 0; b < QUEUE_W; b++) begin
      bit_reverse[b] = value[QUEUE_W-1-b];
    end
  endfunction

  function automatic logic lengths_agree(input logic [QUEUES-1:0] full_flags,
                                         input logic [QUEUES-1:0] nonempty_flags,
                                         input logic [QUEUES*LEN_W-1:0] lengths);
    lengths_agree = 1'b1;
    for (int q = 0; q < QUEUES; q++) begin
      if (full_flags[q] != (lengths[q*LEN_W +: LEN_W] >= LEN_W'(FRAME_CELLS))) begin
        lengths_agree = 1'b0;
      end
      if (nonempty_flags[q] != (lengths[q*LEN_W +: LEN_W] != '0)) begin
        lengths_agree = 1'b0;
      end
    end
  endfunction

  logic [2:1]         stage_valid;
  logic [QUEUE_W-1:0] pointer;

  logic [QUEUES-1:0]  full_position;
  logic [SHORT_W-1:0] eligible_length [QUEUES];

  logic [QUEUES-1:0]  later_mask;
  logic               full_any;
  logic               later_any;
  logic [SHORT_W-1:0] longest;
  logic [QUEUES-1:0]  search_next;
  logic               search_full;
  logic               search_some;

  logic [GROUPS-1:0]         group_any_next;
  logic [$clog2(GROUP)-1:0]  group_first_next [GROUPS];
  logic [GROUPS-1:0]         group_any;
  logic [$clog2(GROUP)-1:0]  group_first [GROUPS];
  logic [$clog2(GROUPS)-1:0] first_group;
  logic [QUEUE_W-1:0]        first_index;

  // valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      result_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1], start};
      result_valid <= stage_valid[2];
    end
  end

  // round-robin pointer
  // The pointer holds the bit-reversed position of the last full queue granted. Its reset value
  // makes position 0 (queue 0) the first one searched. A grant taken in the cycle of start is
  // seen by that search, because stage 1 reads the pointer one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '1;
    end else if (grant_taken && result_full) begin
      pointer <= bit_reverse(result_queue);
    end
  end

  // snapshot
  // These registers load every cycle and hold the snapshot only in the cycle after start, which
  // is the one cycle in which stage 1 uses them. This saves a hold multiplexer on 512 bits.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      full_position[bit_reverse(q[QUEUE_W-1:0])] <= full[q];
      eligible_length[q] <= (nonempty[q] && !backlog[q]) ? length[q*LEN_W +: SHORT_W] : '0;
    end
  end

  // short lengths need flags that agree with the lengths
  snapshot_lengths: assert property (@(posedge clk) disable iff (!rst_n)
    start |-> lengths_agree(full, nonempty, length));

  // stage 1: round-robin mask
  always_comb begin
    for (int i = 0; i < QUEUES; i++) begin
      later_mask[i] = (i > pointer);
    end
    full_any = |full_position;
    later_any = |(full_position & later_mask);
  end

  // stage 1: longest length
  // Each bit of the longest length is found for every value of the bits above it at once, and
  // the value found above then picks one. This keeps the three OR trees side by side.
  always_comb begin
    longest = '0;
    for (int b = SHORT_W - 1; b >= 0; b--) begin
      logic [(1 << (SHORT_W - 1)) - 1:0] bit_found;
      bit_found = '0;
      for (int upper = 0; upper < (1 << (SHORT_W - 1 - b)); upper++) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (eligible_length[q][b] && (eligible_length[q] >> (b + 1)) == SHORT_W'(upper)) begin
            bit_found[upper] = 1'b1;
          end
        end
      end
      longest[b] = bit_found[(SHORT_W - 1)'(longest >> (b + 1))];
    end
  end

  // stage 1: search vector
  // In round-robin mode the vector is indexed by bit-reversed position, otherwise by queue.
  always_comb begin
    for (int i = 0; i < QUEUES; i++) begin
      if (full_any) begin
        search_next[i] = full_position[i] && (later_mask[i] || !later_any);
      end else begin
        search_next[i] = (longest != '0) && (eligible_length[i] == longest);
      end
    end
  end

  // stage 1: first set bit of each group of eight
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any_next[g] = |search_next[g*GROUP +: GROUP];
      group_first_next[g] = '0;
      for (int b = GROUP - 1; b >= 0; b--) begin
        if (search_next[g*GROUP + b]) begin
          group_first_next[g] = b[$clog2(GROUP)-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_any <= group_any_next;
    group_first <= group_first_next;
    search_full <= full_any;
    search_some <= full_any || (longest != '0);
  end

  // stage 2: first group
  always_comb begin
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = g[$clog2(GROUPS)-1:0];
      end
    end
    first_index = {first_group, group_first[first_group]};
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_some <= 1'b0;
      result_full <= 1'b0;
      result_queue <= '0;
    end else if (stage_valid[2]) begin
      result_some <= search_some;
      result_full <= search_full;
      result_queue <= search_full ? bit_reverse(first_index) : first_index;
    end
  end

endmodule
