// Slice register slave: control, event counters and a window onto one queue table entry.
// A request arrives from the port register, is decoded and applied in its own cycle, and is answered
// from the output register in the next cycle. With the port registers on both sides, reg_ack follows
// reg_req at the slice port by exactly 3 cycles.
module slice_regs
  import itm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [11:0]        reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  output logic               ingress_enable,
  input  logic               count_cell_in,
  input  logic               count_cell_out,
  input  logic               count_pad_out,
  input  logic               count_orphan,
  input  logic               count_frame,
  input  logic [LEN_W-1:0]   free_cells,
  output logic [QUEUE_W-1:0] queue_index,
  input  logic [LEN_W-1:0]   queue_length,
  input  logic               queue_full,
  input  logic [CELL_W-1:0]  queue_head,
  input  logic [CELL_W-1:0]  queue_tail,
  input  logic [DESC_W-1:0]  queue_descriptor
);

  // word addresses
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] FREE_CELLS = 10'h001;
  localparam logic [9:0] CELLS_IN = 10'h002;
  localparam logic [9:0] CELLS_OUT = 10'h003;
  localparam logic [9:0] PADS_OUT = 10'h004;
  localparam logic [9:0] ORPHANS = 10'h005;
  localparam logic [9:0] FRAMES = 10'h006;
  localparam logic [9:0] QUEUE_INDEX = 10'h008;
  localparam logic [9:0] QUEUE_LENGTH = 10'h009;
  localparam logic [9:0] QUEUE_POINTERS = 10'h00A;
  localparam logic [9:0] QUEUE_DESCRIPTOR = 10'h00B;

  localparam int COUNTERS = 5;

  logic [9:0]          word;
  logic                write_now;
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clear;
  logic [31:0]         count [COUNTERS];
  logic [31:0]         read_word;

  assign word = reg_addr[11:2];
  assign write_now = reg_req && reg_write;

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_enable <= 1'b1;
      queue_index <= '0;
    end else begin
      if (write_now && word == CTRL) begin
        ingress_enable <= reg_wdata[0];
      end
      if (write_now && word == QUEUE_INDEX) begin
        queue_index <= reg_wdata[QUEUE_W-1:0];
      end
    end
  end

  // event counters
  // A write clears its counter and wins over an event in the same cycle, which is then lost.
  assign count_event = {count_frame, count_orphan, count_pad_out, count_cell_out, count_cell_in};

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      count_clear[c] = write_now && (word == CELLS_IN + 10'(c));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n || count_clear[c]) begin
        count[c] <= '0;
      end else if (count_event[c]) begin
        count[c] <= count[c] + 32'd1;
      end
    end
  end

  // read select
  // The queue table answers within 2 cycles of a change of queue_index. The next request reaches
  // us at least 3 cycles after a QUEUE_INDEX write, because only one request is outstanding and
  // the port registers add a cycle each way, so the queue inputs are read without a wait.
  always_comb begin
    read_word = '0;
    case (word)
      CTRL: read_word[0] = ingress_enable;
      FREE_CELLS: read_word[LEN_W-1:0] = free_cells;
      CELLS_IN: read_word = count[0];
      CELLS_OUT: read_word = count[1];
      PADS_OUT: read_word = count[2];
      ORPHANS: read_word = count[3];
      FRAMES: read_word = count[4];
      QUEUE_INDEX: read_word[QUEUE_W-1:0] = queue_index;
      QUEUE_LENGTH: begin
        read_word[LEN_W-1:0] = queue_length;
        read_word[16] = queue_full;
      end
      QUEUE_POINTERS: begin
        read_word[CELL_W-1:0] = queue_head;
        read_word[16 +: CELL_W] = queue_tail;
      end
      QUEUE_DESCRIPTOR: read_word[DESC_W-1:0] = queue_descriptor;
      default: read_word = '0;
    endcase
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= reg_req;
      reg_rdata <= (reg_req && !reg_write) ? read_word : 32'd0;
    end
  end

endmodule
