// Cell buffer: cell c in group c[8], row c[7:0], quarter i in SRAM i of the group
module cell_buffer
  import itm_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic                even_cycle,

  input  logic                write_valid,
  input  logic [CELL_W-1:0]   write_cell,
  input  logic [2*BEAT_W-1:0] write_data,

  input  logic                read_valid,
  input  logic [CELL_W-1:0]   read_cell,
  output logic [2*BEAT_W-1:0] read_data
);

  localparam int QUARTER_W = BEAT_W / 2;
  localparam int ROW_W = CELL_W - 1;

  // Even cycles write and odd cycles read, so one address serves both.
  logic [CELL_W-1:0] address_cell;
  logic              access;

  assign address_cell = even_cycle ? write_cell : read_cell;
  assign access = even_cycle ? write_valid : read_valid;

  logic [2*BEAT_W-1:0] group_rdata [2];

  for (genvar g = 0; g < 2; g++) begin : gen_group
    for (genvar i = 0; i < 4; i++) begin : gen_quarter
      sram_256x128 u_sram (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (access && address_cell[CELL_W-1] == 1'(g) && !test_mode),
        .we      (even_cycle),
        .addr    (address_cell[ROW_W-1:0]),
        .wdata   (write_data[i*QUARTER_W +: QUARTER_W]),
        .rdata   (group_rdata[g][i*QUARTER_W +: QUARTER_W])
      );
    end
  end

  logic read_group;

  always_ff @(posedge clk) begin
    read_group <= read_cell[CELL_W-1];
  end

  assign read_data = group_rdata[read_group];

endmodule
