// Plane crossbar
// The slice input registers feed the planes in a fixed rotation. In 2-cycle slot j of the arrival phase,
// slice s holds the cell for plane (j - 2s) mod 8, so each plane takes one cell every 4 cycles. The source
// selects are decoded a cycle ahead from the frame counter, and the source slice number is written into
// the header of the first beat on its way to the FIFO.
module plane_crossbar
  import itm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SLICES-1:0]              slice_valid,
  input  logic [SLICES-1:0]              slice_first,
  input  logic [SLICES-1:0][BEAT_W-1:0]  slice_data,
  input  logic [3:0]                     arrival_phase,
  input  logic [SLICES-1:0]              arrival_go,
  output logic [PLANES-1:0]              cell_start,
  output logic [PLANES-1:0][BEAT_W-1:0]  cell_data
);

  localparam int SOURCE_LOW = 40;

  // The source select of each plane is kept in one copy per 32-bit lane, to bound its fan-out.
  localparam int LANES = 8;
  localparam int LANE_W = BEAT_W / LANES;

  logic [SLICES-1:0]               valid_q;
  logic [SLICES-1:0]               first_q;
  logic [SLICES-1:0][BEAT_W-1:0]   data_q;
  logic [3:0]                      next_phase;
  logic [PLANES-1:0][3:0]          next_offset;
  logic [PLANES-1:0][LANES-1:0][SLICES-1:0]  source;
  logic [PLANES-1:0]               header_beat;
  logic [SLICES-1:0]               header_ok;

  // slice input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      first_q <= '0;
    end else begin
      valid_q <= slice_valid;
      first_q <= slice_first;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= slice_data;
  end

  // source select, one cycle ahead
  assign next_phase = arrival_phase + 4'd1;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      next_offset[p] = next_phase - 4'(2 * p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source <= '0;
      header_beat <= '0;
    end else begin
      for (int p = 0; p < PLANES; p++) begin
        for (int l = 0; l < LANES; l++) begin
          for (int s = 0; s < SLICES; s++) begin
            source[p][l][s] <= (next_offset[p][3:2] == 2'(s));
          end
        end
        header_beat[p] <= (next_offset[p][1:0] == 2'd0);
      end
    end
  end

  // cell start
  assign header_ok = valid_q & first_q & arrival_go;

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      cell_start[p] = header_beat[p] && |(source[p][0] & header_ok);
    end
  end

  // data select and source slice field
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      cell_data[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < SLICES; s++) begin
          cell_data[p][l*LANE_W +: LANE_W] = cell_data[p][l*LANE_W +: LANE_W] | (data_q[s][l*LANE_W +: LANE_W] & {LANE_W{source[p][l][s]}});
        end
      end
      if (header_beat[p]) begin
        cell_data[p][SOURCE_LOW+1] = source[p][SOURCE_LOW/LANE_W][2] | source[p][SOURCE_LOW/LANE_W][3];
        cell_data[p][SOURCE_LOW] = source[p][SOURCE_LOW/LANE_W][1] | source[p][SOURCE_LOW/LANE_W][3];
      end
    end
  end

endmodule
