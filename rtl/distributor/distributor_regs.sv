// Distributor register slave
// A request is registered at the port, decoded and applied in the next cycle, and answered from the
// output register one cycle later, so reg_ack follows reg_req by exactly 3 cycles. Reads of the plane
// state see the live registers, and the per-plane cell counters each have their own clock gate.
module distributor_regs
  import itm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [11:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,
  output logic [PLANES-1:0]              plane_enable,
  input  logic [PLANES-1:0][6:0]         credit,
  input  logic [PLANES-1:0]              running,
  input  logic [PLANES-1:0][5:0]         fifo_level,
  input  logic [PLANES-1:0]              cell_sent,
  input  logic [PLANES-1:0]              credit_error,
  input  logic [PLANES-1:0][QUEUES-1:0]  bitmap
);

  logic                            request_q;
  logic                            write_q;
  logic [9:0]                      word_q;
  logic [PLANES-1:0]               wdata_q;
  logic                            answer_q;
  logic [31:0]                     read_q;
  logic                            write_now;
  logic [PLANES-1:0]               error_flags;
  logic [PLANES-1:0]               count_clear;
  logic [PLANES-1:0]               count_enable;
  logic [PLANES-1:0]               count_clock;
  logic [PLANES-1:0][31:0]         cells_sent;
  logic [31:0]                     read_word;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    word_q <= reg_addr[11:2];
    wdata_q <= reg_wdata[PLANES-1:0];
  end

  assign write_now = request_q && write_q;

  // CTRL and CREDIT_ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_enable <= '1;
      error_flags <= '0;
    end else begin
      if (write_now && word_q == 10'h000) begin
        plane_enable <= wdata_q;
      end
      if (write_now && word_q == 10'h001) begin
        error_flags <= (error_flags & ~wdata_q) | credit_error;
      end else begin
        error_flags <= error_flags | credit_error;
      end
    end
  end

  // CELLS_SENT counters
  for (genvar p = 0; p < PLANES; p++) begin : g_count
    logic [31:0] count;

    assign count_clear[p] = write_now && (word_q == 10'(16 + p));
    assign count_enable[p] = count_clear[p] || cell_sent[p] || !rst_n;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (count_clock[p])
    );

    always_ff @(posedge count_clock[p]) begin
      if (!rst_n || count_clear[p]) begin
        count <= '0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign cells_sent[p] = count;
  end

  // read select
  always_comb begin
    read_word = '0;
    if (word_q == 10'h000) begin
      read_word[PLANES-1:0] = plane_enable;
    end
    if (word_q == 10'h001) begin
      read_word[PLANES-1:0] = error_flags;
    end
    for (int p = 0; p < PLANES; p++) begin
      if (word_q == 10'(4 + p)) begin
        read_word[6:0] = credit[p];
        read_word[8] = running[p];
        read_word[21:16] = fifo_level[p];
      end
      if (word_q == 10'(16 + p)) begin
        read_word = cells_sent[p];
      end
      for (int w = 0; w < 4; w++) begin
        if (word_q == 10'(64 + 4 * p + w)) begin
          read_word = bitmap[p][32*w +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_q <= 1'b0;
    end else begin
      answer_q <= request_q;
    end
  end

  always_ff @(posedge clk) begin
    read_q <= (request_q && !write_q) ? read_word : 32'd0;
  end

  // answer registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= answer_q;
      reg_rdata <= answer_q ? read_q : 32'd0;
    end
  end

endmodule
