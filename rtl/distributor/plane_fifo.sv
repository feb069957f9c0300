// Plane FIFO
// A 32-cell FIFO in one single-port SRAM, two 256-bit entries per cell. The plane's cells arrive in the
// first two cycles of every 4-cycle group and are read in the other two, so a write and a read never
// meet on the port. A cell counts in the level once its second beat is written.
module plane_fifo
  import itm_pkg::*;
#(
  parameter int PLANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [3:0]         arrival_phase,
  input  logic               cell_start,
  input  logic [BEAT_W-1:0]  cell_data,
  input  logic               read_start,
  output logic               read_turn,
  output logic               cell_ready,
  output logic [5:0]         level,
  output logic [BEAT_W-1:0]  read_data
);

  logic [3:0]  offset;
  logic        write_second;
  logic        read_second;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  logic        writing;
  logic        memory_enable;
  logic [5:0]  memory_address;

  // The read slot opens in the cycle after the second beat is written.
  assign offset = arrival_phase - 4'(2 * PLANE);
  assign read_turn = (offset[1:0] == 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_second <= 1'b0;
      read_second <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      write_second <= cell_start;
      read_second <= read_start;
      if (write_second) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (read_second) begin
        read_pointer <= read_pointer + 5'd1;
      end
      level <= level + 6'(write_second) - 6'(read_start);
    end
  end

  assign cell_ready = (level != 6'd0) || write_second;

  // memory port
  assign writing = cell_start || write_second;
  assign memory_enable = !test_mode && (writing || read_start || read_second);
  assign memory_address = writing ? {write_pointer, write_second} : {read_pointer, read_second};

  sram_64x256 u_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (memory_enable),
    .we      (writing),
    .addr    (memory_address),
    .wdata   (cell_data),
    .rdata   (read_data)
  );

endmodule
