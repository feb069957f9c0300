// Line-side ingress: pairs the header beat with its data beat and writes the 512-bit cell.
// The cell is written in the first even cycle that holds its data beat, straight from the port
// register, or one cycle later from its own copy. A data beat without a header before it, and a
// header that another header follows, are dropped and counted as orphans.
module slice_ingress
  import itm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                even_cycle,
  input  logic                started,
  input  logic                enable,

  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic [BEAT_W-1:0]   beat_data,
  output logic                in_ready,

  input  logic [1:0]          alloc_ready,

  output logic                write_valid,
  output logic [2*BEAT_W-1:0] write_data,
  output logic [QUEUE_W-1:0]  write_queue,
  output logic [DESC_W-1:0]   write_desc,

  output logic                count_orphan
);

  logic                header_beat;
  logic                data_beat;
  logic                complete;
  logic                expecting;
  logic                pending;
  logic [BEAT_W-1:0]   cell_low;
  logic [BEAT_W-1:0]   cell_high;

  assign header_beat = beat_valid && beat_first;
  assign data_beat = beat_valid && !beat_first;
  assign complete = data_beat && expecting;

  assign count_orphan = (data_beat && !expecting) || (header_beat && expecting);

  // beat pairing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expecting <= 1'b0;
      pending <= 1'b0;
    end else begin
      expecting <= header_beat || (expecting && !data_beat);
      pending <= !even_cycle && (complete || pending);
    end
  end

  always_ff @(posedge clk) begin
    if (header_beat) begin
      cell_low <= beat_data;
    end
    if (complete && !even_cycle) begin
      cell_high <= beat_data;
    end
  end

  // cell write
  assign write_valid = even_cycle && (complete || pending);
  assign write_data = {pending ? cell_high : beat_data, cell_low};
  assign write_queue = cell_low[QUEUE_W-1:0];
  assign write_desc = cell_low[8 +: DESC_W];

  // ready for one more cell
  // A header may arrive in the cycle in which ready is decided, so ready stays high only while
  // the allocator holds a cell beyond those that accepted headers already own. When ready has
  // fallen behind a header whose data beat is still missing, no new cell can start in the next
  // cycle, so ready rises again for the data beat.
  logic [1:0] owned;
  logic       waiting;

  assign owned = 2'(expecting || header_beat) + 2'(pending);
  assign waiting = header_beat || (expecting && !data_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= started && ((enable && alloc_ready > owned) || (waiting && !in_ready));
    end
  end

endmodule
