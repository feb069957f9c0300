// Link sender
// Reads one cell from the plane FIFO when the read slot opens, a cell is there and a credit is in hand,
// and sends it as four 128-bit link beats. After reset the link waits. It sends a credit request (first
// high, valid low) on each pulse of the shared request timer, the first one 1,024 cycles after reset, and
// only an absolute word that reaches the pins after its first request loads the credit counter. From then
// on absolute words are ignored and returned credits add, saturating at 127.
module link_sender
  import itm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               request_due,
  input  logic               read_turn,
  input  logic               cell_ready,
  input  logic [BEAT_W-1:0]  read_data,
  input  logic               status_valid,
  input  logic [3:0]         status_returned,
  input  logic               status_absolute,
  input  logic [6:0]         status_credit,
  output logic               read_start,
  output logic               link_valid,
  output logic               link_first,
  output logic [LINK_W-1:0]  link_data,
  output logic [6:0]         credit,
  output logic               running,
  output logic               credit_error
);

  localparam int CREDIT_MAX = 127;

  logic                read_next;
  logic                request;
  logic                request_sent;
  logic                requested;
  logic [7:0]          credit_sum;
  logic                send_first;
  logic                send_second;
  logic                send_third;
  logic                send_fourth;
  logic [BEAT_W-1:0]   stage;
  logic                stage_enable;
  logic                stage_clock;
  logic                link_enable;
  logic                link_clock;
  logic [LINK_W-1:0]   link_next;

  // cell read
  assign read_next = read_turn && cell_ready && running && enable && (credit != 7'd0);

  // credit request while waiting
  assign request = !running && enable && request_due;

  // A word at the pins reaches the status register one cycle later, so an answer can be there at the
  // earliest two cycles after the request is on the link. We open the load only then, which also drops
  // a word that was at the pins in the same cycle as the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_sent <= 1'b0;
      requested <= 1'b0;
    end else begin
      request_sent <= link_first && !link_valid;
      requested <= requested || request_sent;
    end
  end

  // credit counter
  assign credit_sum = 8'(credit) + 8'(status_valid ? status_returned : 4'd0) - 8'(read_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      running <= 1'b0;
      credit_error <= 1'b0;
    end else if (!running) begin
      credit_error <= 1'b0;
      if (requested && status_valid && status_absolute) begin
        credit <= status_credit;
        running <= 1'b1;
      end
    end else if (credit_sum > 8'(CREDIT_MAX)) begin
      credit <= 7'(CREDIT_MAX);
      credit_error <= 1'b1;
    end else begin
      credit <= credit_sum[6:0];
      credit_error <= 1'b0;
    end
  end

  // beat sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_start <= 1'b0;
      send_first <= 1'b0;
      send_second <= 1'b0;
      send_third <= 1'b0;
      send_fourth <= 1'b0;
    end else begin
      read_start <= read_next;
      send_first <= read_start;
      send_second <= send_first;
      send_third <= send_second;
      send_fourth <= send_third;
    end
  end

  // The read data is valid only in the cycle after each read, so the first beat goes straight to the
  // link register and both entries are held in the stage register for the beats that follow.
  assign stage_enable = send_first || send_second;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage <= read_data;
  end

  // link output register
  always_comb begin
    link_next = '0;
    if (send_first) begin
      link_next = read_data[LINK_W-1:0];
    end
    if (send_second || send_fourth) begin
      link_next = stage[BEAT_W-1:LINK_W];
    end
    if (send_third) begin
      link_next = stage[LINK_W-1:0];
    end
  end

  // The data register also runs in reset and in the cycle after a cell, so that it clears to zero.
  assign link_enable = !rst_n || send_first || send_second || send_third || send_fourth || link_valid;

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_enable),
    .test_enable (scan_en),
    .gated_clk   (link_clock)
  );

  always_ff @(posedge link_clock) begin
    link_data <= link_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_first <= 1'b0;
    end else begin
      link_valid <= send_first || send_second || send_third || send_fourth;
      link_first <= send_first || request;
    end
  end

endmodule
