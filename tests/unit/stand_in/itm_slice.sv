// Port slice stand-in for the top's register-path testbench: the register slave alone, data path idle
module itm_slice
  import itm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic [255:0]           in_data,
  output logic                   in_ready,
  output logic                   cell_valid,
  output logic                   cell_first,
  output logic                   cell_pad,
  output logic [255:0]           cell_data,
  input  logic                   frame_start,
  input  logic                   frame_go,
  input  logic [127:0]           backlog,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata
);

  assign scan_out = '0;
  assign in_ready = 1'b0;
  assign cell_valid = 1'b0;
  assign cell_first = 1'b0;
  assign cell_pad = 1'b0;
  assign cell_data = '0;

  partition_register_model u_registers (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

endmodule
