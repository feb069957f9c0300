// Backlog merge: the OR of the plane bitmaps, registered once for each slice
module backlog_merge
  import itm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [PLANES-1:0][QUEUES-1:0]   bitmap,
  output logic [SLICES-1:0][QUEUES-1:0]   slice_backlog
);

  logic [QUEUES-1:0] merged;

  always_comb begin
    merged = '0;
    for (int p = 0; p < PLANES; p++) begin
      merged = merged | bitmap[p];
    end
  end

  // One register per slice, each placed beside its slice's port. Their inputs are equal, so synthesis
  // must be told to keep all four.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_backlog <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_backlog[s] <= merged;
      end
    end
  end

endmodule
