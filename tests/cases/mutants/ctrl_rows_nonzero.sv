// A lane control unit fed as the top feeds it, where a stripe has at least
// MIN_STRIPE_ROWS rows, so its row count is never zero
module ctrl_rows_nonzero
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_advance,
  input  logic ctl_tail,
  input  logic ctl_first,
  input  logic [ROW_WIDTH-1:0] ctl_rows,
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

  lane_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_advance(ctl_advance),
    .ctl_tail(ctl_tail),
    .ctl_first(ctl_first),
    .ctl_rows(ctl_rows == '0 ? ROW_WIDTH'(MIN_STRIPE_ROWS) : ctl_rows),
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
