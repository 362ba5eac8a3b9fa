// Exposure lane: input FIFO, weights, Laplacian pyramid and band ports
module spindle_lane
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PIXEL_WIDTH-1:0] in_tdata,
  input  logic in_tuser,
  input  logic in_tlast,
  input  logic in_tvalid,
  output logic in_tready,
  input  logic ctl_advance,
  input  logic ctl_tail,
  input  logic ctl_first,
  input  logic [ROW_WIDTH-1:0] ctl_rows,
  input  logic ctl_start,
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
  output logic sts_start,
  output logic sts_tuser_error,
  output logic sts_tlast_error,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  localparam int GAUSS_WIDTH = PIXEL_WIDTH + WEIGHT_WIDTH;
  localparam int EXPAND_WIDTH = 11;

  // The chains are inserted and stitched after synthesis.
  assign scan_out = '0;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // The reset pin goes to one register, which then fans out to the whole
  // lane, so that the pin meets a flop within one gate like every other
  // input. The top's tree counts this register as its last level.
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // control
  logic [ROW_WIDTH-1:0] stripe_rows;
  logic pop;
  logic step;
  logic [COLUMN_WIDTH-1:0] column;
  logic zero_event;
  logic check;
  logic expect_user;
  logic expect_last;
  logic contrast_top;
  logic contrast_bottom;
  logic [COARSE_LEVELS-1:0] level_real;
  logic [COARSE_LEVELS-1:0] level_even;
  logic [COARSE_LEVELS-1:0] level_child;
  logic [COARSE_LEVELS-1:0] level_mirror_reduce;
  logic [COARSE_LEVELS-1:0] level_mirror_expand;
  logic [COARSE_LEVELS-1:0] level_tail;
  logic [2*COARSE_LEVELS-1:0] level_tail_index;
  logic [COARSE_LEVELS-1:0] level_emit;
  logic [COARSE_LEVELS-1:0] level_first_row;

  lane_ctrl u_ctrl (
    .clk(clk),
    .rst_n(lane_rst_n),
    .ctl_advance(ctl_advance),
    .ctl_tail(ctl_tail),
    .ctl_first(ctl_first),
    .ctl_rows(ctl_rows),
    .stripe_rows(stripe_rows),
    .pop(pop),
    .step(step),
    .column(column),
    .zero_event(zero_event),
    .check(check),
    .expect_user(expect_user),
    .expect_last(expect_last),
    .contrast_top(contrast_top),
    .contrast_bottom(contrast_bottom),
    .level_real(level_real),
    .level_even(level_even),
    .level_child(level_child),
    .level_mirror_reduce(level_mirror_reduce),
    .level_mirror_expand(level_mirror_expand),
    .level_tail(level_tail),
    .level_tail_index(level_tail_index),
    .level_emit(level_emit),
    .level_first_row(level_first_row)
  );

  // input stream
  logic [PIXEL_WIDTH-1:0] pixel;

  lane_input u_input (
    .clk(clk),
    .rst_n(lane_rst_n),
    .in_tdata(in_tdata),
    .in_tuser(in_tuser),
    .in_tlast(in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .ctl_start(ctl_start),
    .rows(stripe_rows),
    .pop(pop),
    .check(check),
    .expect_user(expect_user),
    .expect_last(expect_last),
    .pixel(pixel),
    .sts_accept(sts_accept),
    .sts_start(sts_start),
    .sts_tuser_error(sts_tuser_error),
    .sts_tlast_error(sts_tlast_error)
  );

  // weights
  logic [TABLE_INDEX_WIDTH-1:0] contrast_index;
  logic [TABLE_INDEX_WIDTH-1:0] saturation_index;
  logic [TABLE_INDEX_WIDTH-1:0] exposure_index;
  logic [TABLE_DATA_WIDTH-1:0] contrast_weight;
  logic [TABLE_DATA_WIDTH-1:0] saturation_weight;
  logic [TABLE_DATA_WIDTH-1:0] exposure_weight;

  lane_table u_table (
    .clk(clk),
    .rst_n(lane_rst_n),
    .test_enable(test_enable),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .contrast_index(contrast_index),
    .saturation_index(saturation_index),
    .exposure_index(exposure_index),
    .contrast_weight(contrast_weight),
    .saturation_weight(saturation_weight),
    .exposure_weight(exposure_weight)
  );

  // level k's events and G_k, indexed by k
  logic [COARSE_LEVELS:0] level_early;
  logic [GAUSS_WIDTH-1:0] level_pixel [COARSE_LEVELS+1];
  logic [3*EXPAND_WIDTH-1:0] level_expand [COARSE_LEVELS+1];

  lane_weight u_weight (
    .clk(clk),
    .rst_n(lane_rst_n),
    .step(step),
    .column(column),
    .zero_event(zero_event),
    .contrast_top(contrast_top),
    .contrast_bottom(contrast_bottom),
    .pixel(pixel),
    .contrast_index(contrast_index),
    .saturation_index(saturation_index),
    .exposure_index(exposure_index),
    .contrast_weight(contrast_weight),
    .saturation_weight(saturation_weight),
    .exposure_weight(exposure_weight),
    .out_early(level_early[0]),
    .out_pixel(level_pixel[0])
  );

  // pyramid, whose last level but one also carries the top level
  logic zero_valid;
  logic zero_first;
  logic zero_last;
  logic [BAND_WIDTH-1:0] zero_data;
  logic [COARSE_LEVELS:1] coarse_band_valid;
  logic [COARSE_LEVELS:1] coarse_band_first;
  logic [COARSE_LEVELS-1:0] band_last;
  logic [BAND_WIDTH-1:0] coarse_band_data [1:COARSE_LEVELS];

  for (genvar level = 0; level < COARSE_LEVELS; level++) begin : g_level
    logic band_valid;
    logic band_first;
    logic [BAND_WIDTH-1:0] band_data;
    logic top_valid;
    logic top_first;
    logic [BAND_WIDTH-1:0] top_data;

    lane_level #(
      .LEVEL(level)
    ) u_level (
      .clk(clk),
      .rst_n(lane_rst_n),
      .test_enable(test_enable),
      .event_early(level_early[level]),
      .pixel(level_pixel[level]),
      .pass_real(level_real[level]),
      .pass_even(level_even[level]),
      .pass_child(level_child[level]),
      .pass_mirror_reduce(level_mirror_reduce[level]),
      .pass_mirror_expand(level_mirror_expand[level]),
      .pass_tail(level_tail[level]),
      .pass_tail_index(level_tail_index[2*level +: 2]),
      .pass_emit(level_emit[level]),
      .pass_first_row(level_first_row[level]),
      .child_early(level_early[level+1]),
      .child_pixel(level_pixel[level+1]),
      .expand_data(level_expand[level]),
      .child_expand(level_expand[level+1]),
      .band_valid(band_valid),
      .band_first(band_first),
      .band_last(band_last[level]),
      .band_data(band_data),
      .top_valid(top_valid),
      .top_first(top_first),
      .top_data(top_data)
    );

    if (level == 0) begin : g_fine
      assign zero_valid = band_valid;
      assign zero_first = band_first;
      assign zero_last = band_last[level];
      assign zero_data = band_data;
    end else begin : g_coarse
      assign coarse_band_valid[level] = band_valid;
      assign coarse_band_first[level] = band_first;
      assign coarse_band_data[level] = band_data;
    end

    if (level == COARSE_LEVELS - 1) begin : g_top
      assign coarse_band_valid[COARSE_LEVELS] = top_valid;
      assign coarse_band_first[COARSE_LEVELS] = top_first;
      assign coarse_band_data[COARSE_LEVELS] = top_data;
    end
  end

  // the top level's vertical EXPAND stays inside the level below it
  assign level_expand[COARSE_LEVELS] = '0;

  lane_band u_band (
    .clk(clk),
    .rst_n(lane_rst_n),
    .zero_valid(zero_valid),
    .zero_first(zero_first),
    .zero_last(zero_last),
    .zero_data(zero_data),
    .level_valid(coarse_band_valid),
    .level_first(coarse_band_first),
    .level_last(band_last[COARSE_LEVELS-1:1]),
    .level_data(coarse_band_data),
    .fine_valid(fine_valid),
    .fine_first(fine_first),
    .fine_data(fine_data),
    .coarse_valid(coarse_valid),
    .coarse_first(coarse_first),
    .coarse_level(coarse_level),
    .coarse_data(coarse_data)
  );

endmodule
