module vervain_itm
  import itm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [LANE_W-1:0] line0_data,
  output logic [1:0]        plane0_data,
  output logic              spare_out
);

  localparam int PARTITIONS = 2;

  logic core_reset_n;
  logic [PARTITIONS-1:0] partition_rst_n;
  logic [LANE_W-1:0] slice0_cell_data;

  reset_sync u_core_reset_sync (
    .clk    (clk),
    .raw_n  (rst_n),
    .sync_n (core_reset_n)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    reset_station #(
      .DEPTH (2)
    ) u_reset_station (
      .clk         (clk),
      .reset_in_n  (core_reset_n),
      .reset_out_n (partition_rst_n[p])
    );
  end

  itm_slice u_slice0 (
    .clk       (clk),
    .rst_n     (partition_rst_n[0]),
    .in_data   (line0_data),
    .cell_data (slice0_cell_data)
  );

  itm_distributor u_distributor (
    .clk         (clk),
    .rst_n       (partition_rst_n[PARTITIONS-1]),
    .slice0_data (slice0_cell_data),
    .plane0_data (plane0_data)
  );

endmodule
