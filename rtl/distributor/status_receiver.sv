// Plane status receiver
// Each valid status word overwrites one 16-bit segment of the plane's backlog bitmap. The segment
// decode sits between the status pins and the bitmap register, with no port register in front, which
// is the one exception to the port register rule and keeps the backlog path at 3 edges. The credit
// fields take an ordinary port register.
module status_receiver
  import itm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [STATUS_W-1:0]  status,
  output logic [QUEUES-1:0]    bitmap,
  output logic                 status_valid,
  output logic [3:0]           status_returned,
  output logic                 status_absolute,
  output logic [6:0]           status_credit
);

  localparam int SEGMENT_W = 16;
  localparam int SEGMENTS = QUEUES / SEGMENT_W;

  logic [SEGMENTS-1:0] segment_write;

  // segment decode
  always_comb begin
    for (int k = 0; k < SEGMENTS; k++) begin
      segment_write[k] = status[31] && (status[30:28] == 3'(k));
    end
  end

  // backlog bitmap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap <= '0;
    end else begin
      for (int k = 0; k < SEGMENTS; k++) begin
        if (segment_write[k]) begin
          bitmap[k*SEGMENT_W +: SEGMENT_W] <= status[SEGMENT_W-1:0];
        end
      end
    end
  end

  // credit fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= status[31];
    end
  end

  always_ff @(posedge clk) begin
    status_returned <= status[27:24];
    status_absolute <= status[23];
    status_credit <= status[22:16];
  end

endmodule
