// Link memory and cell allocator of the slice.
// Every cell owns one link word (bank c[0], row c[8:1]) holding its successor's pointer and
// descriptor, and both banks read in even cycles (chase, free-list pop) and write in odd cycles
// (enqueue link, free-list push). Cells are handed out from the recycle FIFO first, then from a
// counter of never-used cells, and from the free list only when both are empty. A dequeued cell
// goes to the free list only when the recycle FIFO is full.
module buffer_manager
  import itm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic              even_cycle,

  output logic [CELL_W-1:0] alloc_cell,
  output logic [1:0]        alloc_ready,
  input  logic              alloc_take,

  input  logic              enq_valid,
  input  logic [CELL_W-1:0] enq_cell,
  input  logic [DESC_W-1:0] enq_desc,
  input  logic [CELL_W-1:0] enq_tail,
  input  logic              enq_link,

  input  logic              recycle_valid,
  input  logic [CELL_W-1:0] recycle_cell,

  input  logic              chase_read,
  input  logic [CELL_W-1:0] chase_cell,
  output logic [CELL_W-1:0] chase_next_cell,
  output logic [DESC_W-1:0] chase_next_desc,

  output logic [LEN_W-1:0]  free_cells
);

  localparam int WORD_W = 34;
  localparam int ROW_W = CELL_W - 1;
  localparam int RECYCLE_DEPTH = 8;

  // free cell count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= LEN_W'(CELL_DEPTH);
    end else if (alloc_take) begin
      free_cells <= free_cells - 1'b1;
    end else if (recycle_valid) begin
      free_cells <= free_cells + 1'b1;
    end
  end

  // never-used cells
  logic [CELL_W:0] fresh_cell;
  logic            fresh_left;

  assign fresh_left = !fresh_cell[CELL_W];

  // recycle FIFO
  logic [CELL_W-1:0] recycle_entry [RECYCLE_DEPTH];
  logic [2:0]        recycle_write;
  logic [2:0]        recycle_read;
  logic [3:0]        recycle_count;
  logic              recycle_full;
  logic              recycle_empty;

  assign recycle_full = recycle_count[3];
  assign recycle_empty = recycle_count == 4'd0;

  // free list
  logic [CELL_W-1:0] free_head;
  logic [LEN_W-1:0]  free_count;

  // allocation register
  logic alloc_valid;

  // popped cell waiting for the allocator
  logic              popped_valid;
  logic [CELL_W-1:0] popped_cell;

  // refill the allocation register
  logic refill;
  logic take_recycled;
  logic take_fresh;
  logic take_popped;

  assign refill = !alloc_valid || alloc_take;
  assign take_recycled = refill && !recycle_empty;
  assign take_fresh = refill && recycle_empty && fresh_left;
  assign take_popped = refill && recycle_empty && !fresh_left && popped_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else if (refill) begin
      alloc_valid <= take_recycled || take_fresh || take_popped;
    end
  end

  always_ff @(posedge clk) begin
    if (take_recycled) begin
      alloc_cell <= recycle_entry[recycle_read];
    end else if (take_fresh) begin
      alloc_cell <= fresh_cell[CELL_W-1:0];
    end else if (take_popped) begin
      alloc_cell <= popped_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_cell <= '0;
    end else if (take_fresh) begin
      fresh_cell <= fresh_cell + 1'b1;
    end
  end

  // cells ready for the ingress, counted up to 3
  logic [1:0] fresh_ready;
  logic [3:0] ready_sum;

  assign fresh_ready = !fresh_left ? 2'd0 : (&fresh_cell[CELL_W-1:1] ? {!fresh_cell[0], fresh_cell[0]} : 2'd3);
  assign ready_sum = 4'(alloc_valid) + 4'(popped_valid) + recycle_count + 4'(fresh_ready);
  assign alloc_ready = |ready_sum[3:2] ? 2'd3 : ready_sum[1:0];

  // link write request, three cycles after the enqueue
  // A grant counts only cells enqueued before its cycle, and its first hop reads two cycles after
  // it, so a chase that needs a link word reads it at least four cycles after the enqueue. The
  // write comes after three, so the chase needs no forwarding from a pending link write.
  logic              enq_pending;
  logic [CELL_W-1:0] enq_pending_cell;
  logic [DESC_W-1:0] enq_pending_desc;
  logic              link_valid;
  logic [CELL_W-1:0] link_addr;
  logic [CELL_W-1:0] link_cell;
  logic [DESC_W-1:0] link_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_pending <= 1'b0;
    end else if (even_cycle) begin
      enq_pending <= enq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (even_cycle) begin
      enq_pending_cell <= enq_cell;
      enq_pending_desc <= enq_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else if (!even_cycle) begin
      link_valid <= enq_pending && enq_link;
    end
  end

  always_ff @(posedge clk) begin
    if (!even_cycle) begin
      link_addr <= enq_tail;
      link_cell <= enq_pending_cell;
      link_desc <= enq_pending_desc;
    end
  end

  // chase against pending link writes
  // A link write is pending from its enqueue (cycle t) to its write slot (t + 3), and the chase
  // can read the word in t and t + 2. Both reads are checked in t + 2, when the address is known.
  chase_clear_of_links: assert property (@(posedge clk) disable iff (!rst_n)
    even_cycle && link_valid |-> !(chase_read && chase_cell == link_addr)
                              && !($past(chase_read, 2) && $past(chase_cell, 2) == link_addr));

  // free-list pop, read slots
  logic pop;
  logic pop_data;
  logic pop_bank;

  assign pop = even_cycle
            && recycle_empty
            && !fresh_left
            && (!popped_valid || take_popped)
            && free_count != '0
            && !(chase_read && chase_cell[0] == free_head[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_valid <= 1'b0;
    end else if (pop) begin
      popped_valid <= 1'b1;
    end else if (take_popped) begin
      popped_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      popped_cell <= free_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_data <= 1'b0;
    end else begin
      pop_data <= pop;
    end
  end

  always_ff @(posedge clk) begin
    pop_bank <= free_head[0];
  end

  free_list_pop_filled: assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> free_count != '0);

  // recycling and free-list push, write slots
  // A cell that meets a full FIFO waits in the return register for a write slot in its bank.
  // The enqueue link can take that slot once, but never twice in a row while the FIFO stays full.
  logic              return_valid;
  logic [CELL_W-1:0] return_cell;
  logic              overflow;
  logic [CELL_W-1:0] push_cell;
  logic              push_candidate;
  logic              push;

  assign overflow = recycle_valid && recycle_full;
  assign push_candidate = return_valid || overflow;
  assign push_cell = return_valid ? return_cell : recycle_cell;
  assign push = !even_cycle
             && push_candidate
             && !(link_valid && link_addr[0] == push_cell[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else if (!even_cycle) begin
      return_valid <= return_valid ? (overflow || !push) : (overflow && !push);
    end
  end

  always_ff @(posedge clk) begin
    if (!even_cycle && overflow && (return_valid || !push)) begin
      return_cell <= recycle_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (recycle_valid && !recycle_full) begin
      recycle_entry[recycle_write] <= recycle_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recycle_write <= '0;
      recycle_read <= '0;
      recycle_count <= '0;
    end else begin
      if (recycle_valid && !recycle_full) begin
        recycle_write <= recycle_write + 1'b1;
      end
      if (take_recycled) begin
        recycle_read <= recycle_read + 1'b1;
      end
      if (recycle_valid && !recycle_full && !take_recycled) begin
        recycle_count <= recycle_count + 1'b1;
      end else if (take_recycled && !(recycle_valid && !recycle_full)) begin
        recycle_count <= recycle_count - 1'b1;
      end
    end
  end

  // recycle FIFO checks
  // The FIFO itself is never written when full, because such a cell goes to the push path instead.
  // It is lost only if the return register still holds a cell that cannot be pushed in this slot.
  recycle_write_room: assert property (@(posedge clk) disable iff (!rst_n)
    recycle_valid && recycle_full |-> !even_cycle && (!return_valid || push));

  recycle_read_filled: assert property (@(posedge clk) disable iff (!rst_n)
    take_recycled |-> !recycle_empty);

  // free-list head and length
  logic [WORD_W-1:0] link_rdata [2];

  always_ff @(posedge clk) begin
    if (push) begin
      free_head <= push_cell;
    end else if (pop_data) begin
      free_head <= link_rdata[pop_bank][CELL_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= '0;
    end else if (push) begin
      free_count <= free_count + 1'b1;
    end else if (pop) begin
      free_count <= free_count - 1'b1;
    end
  end

  // chase result
  logic chase_bank;

  always_ff @(posedge clk) begin
    chase_bank <= chase_cell[0];
  end

  assign chase_next_cell = link_rdata[chase_bank][CELL_W-1:0];
  assign chase_next_desc = link_rdata[chase_bank][CELL_W +: DESC_W];

  // link memory banks
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic              chase_here;
    logic              pop_here;
    logic              link_here;
    logic              push_here;
    logic              ce;
    logic [ROW_W-1:0]  addr;
    logic [WORD_W-1:0] wdata;

    assign chase_here = chase_read && chase_cell[0] == 1'(b);
    assign pop_here = pop && free_head[0] == 1'(b);
    assign link_here = link_valid && link_addr[0] == 1'(b);
    assign push_here = push && push_cell[0] == 1'(b);

    always_comb begin
      if (even_cycle) begin
        ce = chase_here || pop_here;
        addr = chase_here ? chase_cell[CELL_W-1:1] : free_head[CELL_W-1:1];
        wdata = '0;
      end else begin
        ce = link_here || push_here;
        addr = link_here ? link_addr[CELL_W-1:1] : push_cell[CELL_W-1:1];
        wdata = link_here ? {1'b0, link_desc, link_cell} : WORD_W'(free_head);
      end
    end

    sram_256x34 u_link (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce && !test_mode),
      .we      (!even_cycle),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (link_rdata[b])
    );
  end

endmodule
