// Frame scheduler
// One 16-cycle counter starts the slices' frames 4 cycles apart and tells the crossbar which beat of
// which frame sits in the slice input registers. Each frame start carries frame_go, which is high when
// every plane FIFO can take one more cell beyond its level and the cells already promised to it. A frame
// started with frame_go promises one cell to every plane, and we release each promise in the cycle where
// that plane's cell would finish its write, whether the slice granted the frame or left it idle.
module frame_scheduler
  import itm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [PLANES-1:0][5:0]  fifo_level,
  output logic [SLICES-1:0]       frame_start,
  output logic [SLICES-1:0]       frame_go,
  output logic [3:0]              arrival_phase,
  output logic [SLICES-1:0]       arrival_go
);

  // A frame start is driven from the output register in the cycle after phase 4s. Beat b of that frame
  // reaches the slice output register FRAME_LATENCY cycles later and our input register one cycle after
  // that, so the arrival phase of beat b of slice s is 4s + b.
  localparam int ARRIVAL_OFFSET = (FRAME_LATENCY + 2) % FRAME_CYCLES;

  // frame starts since the one whose beats arrive next, newest first
  localparam int HISTORY = (FRAME_LATENCY + 1) / FRAME_CYCLES + 1;

  localparam int FIFO_CELLS = 32;

  logic [3:0]                       phase;
  logic [SLICES-1:0][HISTORY-1:0]   go_history;
  logic [PLANES-1:0][5:0]           promised;
  logic [PLANES-1:0]                room;
  logic                             all_room;
  logic [SLICES-1:0]                owed;
  logic [SLICES-1:0]                go_now;
  logic [SLICES-1:0]                start_now;
  logic [SLICES-1:0]                arrival_load;
  logic                             promise;
  logic [PLANES-1:0][3:0]           release_offset;
  logic [PLANES-1:0]                release_cell;

  // frame counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign arrival_phase = phase - 4'(ARRIVAL_OFFSET);

  // room check
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      room[p] = (7'(fifo_level[p]) + 7'(promised[p])) < 7'(FIFO_CELLS);
    end
  end

  assign all_room = &room;

  // A slice may go when it is owed or nobody is
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      go_now[s] = start_now[s] && all_room && ((owed & ~(SLICES'(1) << s)) == '0);
    end
  end

  // slice owed a frame, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (|go_now) begin
      owed <= '0;
    end else if (|start_now && !all_room && owed == '0) begin
      owed <= start_now;
    end
  end

  // frame starts and arrival loads, decoded one cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_now <= '0;
      arrival_load <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        start_now[s] <= (phase == 4'(4 * s - 1));
        arrival_load[s] <= (arrival_phase == 4'(4 * s - 2));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= '0;
      frame_go <= '0;
      go_history <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        frame_start[s] <= start_now[s];
        frame_go[s] <= go_now[s];
        if (start_now[s]) begin
          go_history[s] <= {go_history[s][HISTORY-2:0], go_now[s]};
        end
      end
    end
  end

  // go of the frame in the input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_go <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (arrival_load[s]) begin
          arrival_go[s] <= go_history[s][HISTORY-1];
        end
      end
    end
  end

  // Promises are released at the second beat of each plane's cell, decoded one cycle ahead.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      release_offset[p] = arrival_phase - 4'(2 * p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_cell <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        release_cell[p] <= (release_offset[p][1:0] == 2'd0) && arrival_go[release_offset[p][3:2]];
      end
    end
  end

  assign promise = |go_now;

  // promised cells
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promised <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        promised[p] <= promised[p] + 6'(promise) - 6'(release_cell[p]);
      end
    end
  end

endmodule
