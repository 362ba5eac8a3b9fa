// Stripe counters, level pass flags and the level-0 event stream
//
// Tail advances count on as rows N, N+1 and so on. Level k has a pass in input row
// p when p + 1 is a multiple of 2^k and at least 2^(k+1), and its pass index is
// q = (p + 1) / 2^k - 2. The flags of every pass are set at column 0 of each row
// from P = p + 1 and D = P - N. A level-0 pixel trails its advance by one column,
// so the row's last one is made a cycle after the row's last advance.
module lane_ctrl
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_advance,
  input  logic ctl_tail,
  input  logic ctl_first,
  input  logic [ROW_WIDTH-1:0] ctl_rows,
  output logic [ROW_WIDTH-1:0] stripe_rows,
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

  localparam int LAST_COLUMN = STRIPE_COLUMNS - 1;
  localparam int COUNT_WIDTH = ROW_WIDTH + 2;

  // port registers
  logic advance;
  logic tail;
  logic first;
  logic [ROW_WIDTH-1:0] rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= ctl_advance;
    end
  end

  always_ff @(posedge clk) begin
    tail <= ctl_tail;
    first <= ctl_first;
    rows <= ctl_rows;
  end

  assign pop = advance & ~tail;
  assign stripe_rows = rows;

  // position of the advance
  logic [COLUMN_WIDTH-1:0] next_column;
  logic [COUNT_WIDTH-1:0] next_row;
  logic signed [COUNT_WIDTH-1:0] next_delta;
  logic [COLUMN_WIDTH-1:0] current_column;
  logic [COUNT_WIDTH-1:0] current_row;
  logic signed [COUNT_WIDTH-1:0] current_delta;
  logic row_end;

  assign current_column = first ? '0 : next_column;
  assign current_row = first ? COUNT_WIDTH'(1) : next_row;
  assign current_delta = first ? COUNT_WIDTH'(1) - COUNT_WIDTH'(rows) : next_delta;
  assign row_end = current_column == COLUMN_WIDTH'(LAST_COLUMN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_column <= '0;
      next_row <= '0;
      next_delta <= '0;
    end else if (advance) begin
      next_column <= row_end ? '0 : current_column + 1'b1;
      next_row <= row_end ? current_row + 1'b1 : current_row;
      next_delta <= row_end ? current_delta + COUNT_WIDTH'(1) : current_delta;
    end
  end

  // pass flags of the row that starts next
  logic [COUNT_WIDTH-1:0] row;
  logic signed [COUNT_WIDTH-1:0] delta;
  logic [COARSE_LEVELS-1:0] real_next;
  logic [COARSE_LEVELS-1:0] even_next;
  logic [COARSE_LEVELS-1:0] child_next;
  logic [COARSE_LEVELS-1:0] mirror_reduce_next;
  logic [COARSE_LEVELS-1:0] mirror_expand_next;
  logic [COARSE_LEVELS-1:0] tail_next;
  logic [2*COARSE_LEVELS-1:0] tail_index_next;
  logic [COARSE_LEVELS-1:0] emit_next;
  logic [COARSE_LEVELS-1:0] first_row_next;

  assign row = next_row;
  assign delta = next_delta;

  for (genvar level = 0; level < COARSE_LEVELS; level++) begin : g_level
    localparam int UNIT = 1 << level;

    assign real_next[level] = (row & COUNT_WIDTH'(UNIT - 1)) == '0 && row >= COUNT_WIDTH'(2 * UNIT);
    assign even_next[level] = (row & COUNT_WIDTH'(UNIT)) == '0;
    assign child_next[level] = row >= COUNT_WIDTH'(4 * UNIT);
    assign mirror_expand_next[level] = row == COUNT_WIDTH'(3 * UNIT);
    assign mirror_reduce_next[level] = row == COUNT_WIDTH'(4 * UNIT);
    assign first_row_next[level] = row == COUNT_WIDTH'(6 * UNIT);
    assign tail_next[level] = delta >= signed'(COUNT_WIDTH'(2 * UNIT));
    assign emit_next[level] = row >= COUNT_WIDTH'(6 * UNIT) && delta <= signed'(COUNT_WIDTH'(5 * UNIT));

    // pass index less the level's row count, 0 to 3 through the tail
    always_comb begin
      if (delta >= signed'(COUNT_WIDTH'(5 * UNIT))) begin
        tail_index_next[2*level +: 2] = 2'd3;
      end else if (delta >= signed'(COUNT_WIDTH'(4 * UNIT))) begin
        tail_index_next[2*level +: 2] = 2'd2;
      end else if (delta >= signed'(COUNT_WIDTH'(3 * UNIT))) begin
        tail_index_next[2*level +: 2] = 2'd1;
      end else begin
        tail_index_next[2*level +: 2] = 2'd0;
      end
    end
  end

  // A new stripe starts at P = 1, where no level has a pass, so the flags clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contrast_top <= 1'b0;
      contrast_bottom <= 1'b0;
      level_real <= '0;
      level_even <= '0;
      level_child <= '0;
      level_mirror_reduce <= '0;
      level_mirror_expand <= '0;
      level_tail <= '0;
      level_tail_index <= '0;
      level_emit <= '0;
      level_first_row <= '0;
    end else if (advance && current_column == '0) begin
      contrast_top <= ~first && row == COUNT_WIDTH'(2);
      contrast_bottom <= ~first && delta == signed'(COUNT_WIDTH'(1));
      level_real <= first ? '0 : real_next;
      level_even <= first ? '0 : even_next;
      level_child <= first ? '0 : child_next;
      level_mirror_reduce <= first ? '0 : mirror_reduce_next;
      level_mirror_expand <= first ? '0 : mirror_expand_next;
      level_tail <= first ? '0 : tail_next;
      level_tail_index <= first ? '0 : tail_index_next;
      level_emit <= first ? '0 : emit_next;
      level_first_row <= first ? '0 : first_row_next;
    end
  end

  // stage 1
  logic wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      check <= 1'b0;
      wrap <= 1'b0;
      zero_event <= 1'b0;
    end else begin
      step <= advance;
      check <= pop;
      wrap <= advance && row_end && level_real[0];
      zero_event <= (advance && current_column != '0 && level_real[0]) || wrap;
    end
  end

  always_ff @(posedge clk) begin
    column <= current_column;
    expect_user <= first;
    expect_last <= row_end;
  end

endmodule
