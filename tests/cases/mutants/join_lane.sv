// The join driving one lane, whose reset is a separate input
module join_lane
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic lane_rst_n,
  input  logic [3:0] lane_accept,
  input  logic [ROW_WIDTH-1:0] stripe_rows,
  input  logic [PYRAMID_LEVELS-1:0] row_free,
  output logic advance,
  output logic tail,
  output logic first,
  output logic [ROW_WIDTH-1:0] rows,
  input  logic [PIXEL_WIDTH-1:0] in_tdata,
  input  logic in_tuser,
  input  logic in_tlast,
  input  logic in_tvalid,
  output logic in_tready,
  input  logic cfg_write,
  input  logic [TABLE_ADDRESS_WIDTH-1:0] cfg_addr,
  input  logic [TABLE_DATA_WIDTH-1:0] cfg_data,
  output logic fine_valid,
  output logic fine_first,
  output logic [BAND_WIDTH-1:0] fine_data,
  output logic coarse_valid,
  output logic coarse_first,
  output logic [LEVEL_WIDTH-1:0] coarse_level,
  output logic [BAND_WIDTH-1:0] coarse_data,
  output logic sts_accept,
  output logic sts_tuser_error,
  output logic sts_tlast_error,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  top_join u_join (
    .clk(clk),
    .rst_n(rst_n),
    .lane_accept(lane_accept),
    .stripe_rows(stripe_rows),
    .row_free(row_free),
    .advance(advance),
    .tail(tail),
    .first(first),
    .rows(rows)
  );

  spindle_lane u_lane (
    .clk(clk),
    .rst_n(lane_rst_n),
    .in_tdata(in_tdata),
    .in_tuser(in_tuser),
    .in_tlast(in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .ctl_advance(advance),
    .ctl_tail(tail),
    .ctl_first(first),
    .ctl_rows(rows),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .fine_valid(fine_valid),
    .fine_first(fine_first),
    .fine_data(fine_data),
    .coarse_valid(coarse_valid),
    .coarse_first(coarse_first),
    .coarse_level(coarse_level),
    .coarse_data(coarse_data),
    .sts_accept(sts_accept),
    .sts_tuser_error(sts_tuser_error),
    .sts_tlast_error(sts_tlast_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
