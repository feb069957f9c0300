// Distributor stand-in for the top's register-path testbench: the register slave alone, data path idle
module itm_distributor
  import itm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [DIST_CHAINS-1:0] scan_in,
  output logic [DIST_CHAINS-1:0] scan_out,
  input  logic                   slice0_valid,
  input  logic                   slice0_first,
  input  logic                   slice0_pad,
  input  logic [255:0]           slice0_data,
  output logic                   slice0_frame_start,
  output logic                   slice0_frame_go,
  output logic [127:0]           slice0_backlog,
  input  logic                   slice1_valid,
  input  logic                   slice1_first,
  input  logic                   slice1_pad,
  input  logic [255:0]           slice1_data,
  output logic                   slice1_frame_start,
  output logic                   slice1_frame_go,
  output logic [127:0]           slice1_backlog,
  input  logic                   slice2_valid,
  input  logic                   slice2_first,
  input  logic                   slice2_pad,
  input  logic [255:0]           slice2_data,
  output logic                   slice2_frame_start,
  output logic                   slice2_frame_go,
  output logic [127:0]           slice2_backlog,
  input  logic                   slice3_valid,
  input  logic                   slice3_first,
  input  logic                   slice3_pad,
  input  logic [255:0]           slice3_data,
  output logic                   slice3_frame_start,
  output logic                   slice3_frame_go,
  output logic [127:0]           slice3_backlog,
  output logic                   plane0_valid,
  output logic                   plane0_first,
  output logic [127:0]           plane0_data,
  input  logic [31:0]            plane0_status,
  output logic                   plane1_valid,
  output logic                   plane1_first,
  output logic [127:0]           plane1_data,
  input  logic [31:0]            plane1_status,
  output logic                   plane2_valid,
  output logic                   plane2_first,
  output logic [127:0]           plane2_data,
  input  logic [31:0]            plane2_status,
  output logic                   plane3_valid,
  output logic                   plane3_first,
  output logic [127:0]           plane3_data,
  input  logic [31:0]            plane3_status,
  output logic                   plane4_valid,
  output logic                   plane4_first,
  output logic [127:0]           plane4_data,
  input  logic [31:0]            plane4_status,
  output logic                   plane5_valid,
  output logic                   plane5_first,
  output logic [127:0]           plane5_data,
  input  logic [31:0]            plane5_status,
  output logic                   plane6_valid,
  output logic                   plane6_first,
  output logic [127:0]           plane6_data,
  input  logic [31:0]            plane6_status,
  output logic                   plane7_valid,
  output logic                   plane7_first,
  output logic [127:0]           plane7_data,
  input  logic [31:0]            plane7_status,
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata
);

  assign scan_out = '0;
  assign slice0_frame_start = 1'b0;
  assign slice0_frame_go = 1'b0;
  assign slice0_backlog = '0;
  assign slice1_frame_start = 1'b0;
  assign slice1_frame_go = 1'b0;
  assign slice1_backlog = '0;
  assign slice2_frame_start = 1'b0;
  assign slice2_frame_go = 1'b0;
  assign slice2_backlog = '0;
  assign slice3_frame_start = 1'b0;
  assign slice3_frame_go = 1'b0;
  assign slice3_backlog = '0;
  assign plane0_valid = 1'b0;
  assign plane0_first = 1'b0;
  assign plane0_data = '0;
  assign plane1_valid = 1'b0;
  assign plane1_first = 1'b0;
  assign plane1_data = '0;
  assign plane2_valid = 1'b0;
  assign plane2_first = 1'b0;
  assign plane2_data = '0;
  assign plane3_valid = 1'b0;
  assign plane3_first = 1'b0;
  assign plane3_data = '0;
  assign plane4_valid = 1'b0;
  assign plane4_first = 1'b0;
  assign plane4_data = '0;
  assign plane5_valid = 1'b0;
  assign plane5_first = 1'b0;
  assign plane5_data = '0;
  assign plane6_valid = 1'b0;
  assign plane6_first = 1'b0;
  assign plane6_data = '0;
  assign plane7_valid = 1'b0;
  assign plane7_first = 1'b0;
  assign plane7_data = '0;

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
