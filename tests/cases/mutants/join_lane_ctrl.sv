// The join driving one lane's control unit, whose reset is a separate input
module join_lane_ctrl
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic lane_rst_n,
  input  logic [3:0] lane_accept,
  input  logic [3:0] lane_start,
  output logic take_start,
  input  logic [ROW_WIDTH-1:0] stripe_rows,
  input  logic [PYRAMID_LEVELS-1:0] row_free,
  output logic advance,
  output logic first,
  output logic [ROW_WIDTH-1:0] rows,
  output logic pop,
  output logic step,
  output logic [COLUMN_WIDTH-1:0] column,
  output logic zero_event,
  output logic check,
  output logic expect_user,
  output logic expect_last,
  output logic contrast_top,
  output logic contrast_bottom,
  output logic [COARSE_LEVELS-1:0] level_real,
  output logic [COARSE_LEVELS-1:0] level_even,
  output logic [COARSE_LEVELS-1:0] level_child,
  output logic [COARSE_LEVELS-1:0] level_mirror_reduce,
  output logic [COARSE_LEVELS-1:0] level_mirror_expand,
  output logic [COARSE_LEVELS-1:0] level_tail,
  output logic [2*COARSE_LEVELS-1:0] level_tail_index,
  output logic [COARSE_LEVELS-1:0] level_emit,
  output logic [COARSE_LEVELS-1:0] level_first_row
);

  logic tail;

  top_join u_join (
    .clk(clk),
    .rst_n(rst_n),
    .lane_accept(lane_accept),
    .lane_start(lane_start),
    .take_start(take_start),
    .stripe_rows(stripe_rows),
    .row_free(row_free),
    .advance(advance),
    .tail(tail),
    .first(first),
    .rows(rows)
  );

  lane_ctrl u_ctrl (
    .clk(clk),
    .rst_n(lane_rst_n),
    .ctl_advance(advance),
    .ctl_tail(tail),
    .ctl_first(first),
    .ctl_rows(rows),
    .stripe_rows(),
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

endmodule
