// Frame builder: grants one queue per 16-cycle frame and sends its cells to the planes.
// A grant in phase 0 reads the queue's head through the queue table, then chases the link words
// at one hop per even cycle and stores the cell pointers. In the next frame period it reads cell
// k in phase 2k+1 and sends it as beats 2k and 2k+1, so beat b of a frame granted at the
// frame_start port cycle t leaves the output register in cycle t + 20 + b. Slots past n carry
// pads. Each slot keeps the descriptor that the chase found with its pointer, and the outgoing
// header is built from it rather than from the stored input header.
module frame_builder
  import itm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                frame_start,
  input  logic                frame_go,
  output logic                even_cycle,

  output logic                select_start,
  output logic                grant_taken,
  input  logic                result_valid,
  input  logic                result_some,
  input  logic [QUEUE_W-1:0]  result_queue,

  output logic                grant_valid,
  output logic [QUEUE_W-1:0]  grant_queue,
  input  logic [QUEUE_W-1:0]  queue_index,
  output logic [QUEUE_W-1:0]  read_queue,
  output logic                read_grant,
  input  logic [CELL_W-1:0]   read_head,
  input  logic [DESC_W-1:0]   read_desc,
  input  logic [LEN_W-1:0]    read_length,

  output logic                head_write_valid,
  output logic [QUEUE_W-1:0]  head_write_queue,
  output logic [CELL_W-1:0]   head_write_cell,
  output logic [DESC_W-1:0]   head_write_desc,

  output logic                chase_read,
  output logic [CELL_W-1:0]   chase_cell,
  input  logic [CELL_W-1:0]   chase_next_cell,
  input  logic [DESC_W-1:0]   chase_next_desc,

  output logic                fetch_valid,
  output logic [CELL_W-1:0]   fetch_cell,
  input  logic [2*BEAT_W-1:0] read_data,

  output logic                recycle_valid,
  output logic [CELL_W-1:0]   recycle_cell,

  output logic                cell_valid,
  output logic                cell_first,
  output logic                cell_pad,
  output logic [BEAT_W-1:0]   cell_data,

  output logic                count_cell_out,
  output logic                count_pad_out,
  output logic                count_frame
);

  localparam int NUMBER_W = 16;
  localparam int SLOT_W = $clog2(FRAME_CELLS);
  localparam int N_W = $clog2(FRAME_CELLS + 1);
  localparam int HEADER_W = 64;

  // frame counter, aligned to frame_start
  logic [3:0] frame_phase;
  logic       phase_zero;
  logic       phase_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_phase <= '0;
    end else if (frame_start) begin
      frame_phase <= 4'd1;
    end else begin
      frame_phase <= frame_phase + 1'b1;
    end
  end

  // Phase 0 comes from its own flop, because the grant decode behind it reaches every queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_zero <= 1'b1;
    end else begin
      phase_zero <= !frame_start && frame_phase == 4'd15;
    end
  end

  assign even_cycle = !frame_phase[0];
  assign phase_one = frame_phase == 4'd1;

  // select result
  logic               selected_some;
  logic [QUEUE_W-1:0] selected_queue;

  assign select_start = phase_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected_some <= 1'b0;
    end else if (result_valid) begin
      selected_some <= result_some;
    end else if (phase_zero) begin
      selected_some <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      selected_queue <= result_queue;
    end
  end

  // grant
  logic [NUMBER_W-1:0] frame_number;

  assign grant_valid = frame_start && frame_go && phase_zero && selected_some;
  assign grant_queue = selected_queue;
  assign grant_taken = grant_valid;
  assign count_frame = grant_valid;

  assign read_queue = phase_zero ? selected_queue : queue_index;
  assign read_grant = phase_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_number <= '0;
    end else if (grant_valid) begin
      frame_number <= frame_number + 1'b1;
    end
  end

  // chase state of the frame granted last
  logic                chase_active;
  logic [QUEUE_W-1:0]  chase_queue;
  logic [NUMBER_W-1:0] chase_number;
  logic [N_W-1:0]      chase_n;
  logic                chase_left;
  logic [3:0]          hops_left;
  logic                chase_data;

  // grant cycle captures
  logic                granted;
  logic [QUEUE_W-1:0]  granted_queue;
  logic [NUMBER_W-1:0] granted_number;
  logic                forward;
  logic                head_pending;
  logic [QUEUE_W-1:0]  head_queue;

  // The previous frame's last hop is still in flight when a grant of the same queue reads the
  // table, so that grant takes the hop's result and the older head write is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      forward <= 1'b0;
      head_pending <= 1'b0;
    end else if (phase_zero) begin
      granted <= grant_valid;
      forward <= grant_valid && chase_active && chase_left && selected_queue == chase_queue;
      head_pending <= chase_active && chase_left;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_zero) begin
      granted_queue <= selected_queue;
      granted_number <= frame_number;
      head_queue <= chase_queue;
    end
  end

  // frame size from the length at the grant
  logic           read_full;
  logic           read_more;
  logic [N_W-1:0] read_n;

  assign read_full = |read_length[LEN_W-1:3];
  assign read_more = |read_length[LEN_W-1:4] || (read_length[3] && |read_length[2:0]);
  assign read_n = read_full ? N_W'(FRAME_CELLS) : N_W'(read_length[3:0]);

  logic [CELL_W-1:0] first_cell;
  logic [DESC_W-1:0] first_desc;

  assign first_cell = forward ? chase_next_cell : read_head;
  assign first_desc = forward ? chase_next_desc : read_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chase_active <= 1'b0;
      hops_left <= '0;
    end else if (phase_one) begin
      chase_active <= granted;
      if (!granted) begin
        hops_left <= '0;
      end else if (read_more) begin
        hops_left <= 4'(FRAME_CELLS);
      end else begin
        hops_left <= 4'(read_n) - 1'b1;
      end
    end else if (chase_read) begin
      hops_left <= hops_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_one && granted) begin
      chase_queue <= granted_queue;
      chase_number <= granted_number;
      chase_n <= read_n;
      chase_left <= read_more;
    end
  end

  // pointer chase
  logic [CELL_W-1:0] slot_cell [FRAME_CELLS];
  logic [DESC_W-1:0] slot_desc [FRAME_CELLS];
  logic [CELL_W-1:0] new_head_cell;
  logic [DESC_W-1:0] new_head_desc;

  assign chase_read = even_cycle && hops_left != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chase_data <= 1'b0;
    end else begin
      chase_data <= chase_read;
    end
  end

  // Hop h of a frame returns in phase 2h+3; the eighth hop returns in phase 1 of the next period.
  always_ff @(posedge clk) begin
    if (phase_one) begin
      chase_cell <= first_cell;
      slot_cell[0] <= first_cell;
      slot_desc[0] <= first_desc;
      new_head_cell <= chase_next_cell;
      new_head_desc <= chase_next_desc;
    end else if (chase_data) begin
      chase_cell <= chase_next_cell;
      slot_cell[frame_phase[3:1]] <= chase_next_cell;
      slot_desc[frame_phase[3:1]] <= chase_next_desc;
    end
  end

  // head write of a queue that kept cells, in phase 3 because enqueues use the head lines in even cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_write_valid <= 1'b0;
    end else begin
      head_write_valid <= frame_phase == 4'd2 && head_pending && !forward;
    end
  end

  assign head_write_queue = head_queue;
  assign head_write_cell = new_head_cell;
  assign head_write_desc = new_head_desc;

  // output frame, one period behind the chase
  logic                out_active;
  logic [QUEUE_W-1:0]  out_queue;
  logic [NUMBER_W-1:0] out_number;
  logic [N_W-1:0]      out_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
    end else if (frame_phase == 4'd15) begin
      out_active <= chase_active;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_phase == 4'd15) begin
      out_queue <= chase_queue;
      out_number <= chase_number;
      out_n <= chase_n;
    end
  end

  // slot fetch in even cycles
  logic [SLOT_W-1:0] slot;
  logic              fetch_real;
  logic              fetch_pad;

  assign slot = frame_phase[3:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_real <= 1'b0;
      fetch_pad <= 1'b0;
    end else if (even_cycle) begin
      fetch_real <= out_active && N_W'(slot) < out_n;
      fetch_pad <= out_active && N_W'(slot) >= out_n;
    end
  end

  always_ff @(posedge clk) begin
    if (even_cycle) begin
      fetch_cell <= slot_cell[slot];
    end
  end

  // cell read and recycling in odd cycles
  assign fetch_valid = !even_cycle && fetch_real;
  assign recycle_valid = fetch_valid;
  assign recycle_cell = fetch_cell;

  logic                send;
  logic                send_pad;
  logic [NUMBER_W-1:0] send_number;
  logic [N_W-1:0]      send_n;
  logic [SLOT_W-1:0]   send_slot;
  logic [QUEUE_W-1:0]  send_queue;
  logic [DESC_W-1:0]   send_desc;
  logic [HEADER_W-1:0] send_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send <= 1'b0;
      send_pad <= 1'b0;
    end else if (!even_cycle) begin
      send <= fetch_real || fetch_pad;
      send_pad <= fetch_pad;
    end
  end

  always_ff @(posedge clk) begin
    if (!even_cycle) begin
      send_number <= out_number;
      send_n <= out_n;
      send_slot <= slot;
      send_queue <= out_queue;
    end
  end

  // slot descriptor
  // Slot k is read in phase 2k+1, the cycle in which the next frame's chase writes it, so the read
  // still sees this frame's value. The register loads in every cycle and needs no hold multiplexer,
  // because the output register takes it only in the even cycle that follows.
  always_ff @(posedge clk) begin
    send_desc <= slot_desc[slot];
  end

  // output register
  logic [BEAT_W-1:0] second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_first <= 1'b0;
      cell_pad <= 1'b0;
    end else begin
      cell_valid <= send;
      cell_first <= send && even_cycle;
      cell_pad <= send && send_pad;
    end
  end

  assign send_header = {send_number, 8'd0, send_pad ? DESC_W'(0) : send_desc, 1'b0, send_n, send_slot, send_pad,
                        send_queue};

  always_ff @(posedge clk) begin
    if (send && even_cycle) begin
      cell_data <= {send_pad ? (BEAT_W - HEADER_W)'(0) : read_data[BEAT_W-1:HEADER_W], send_header};
      second_beat <= send_pad ? BEAT_W'(0) : read_data[2*BEAT_W-1:BEAT_W];
    end else if (send) begin
      cell_data <= second_beat;
    end
  end

  assign count_cell_out = even_cycle && send && !send_pad;
  assign count_pad_out = even_cycle && send && send_pad;

endmodule
