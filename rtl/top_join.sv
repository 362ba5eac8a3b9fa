// Lockstep join of the four lanes. Each lane's accept pulse adds a credit, and
// every advance of a stripe row takes one from all four, so an advance never
// finds an input FIFO empty. After the last row come TAIL_ROWS rows of tail
// advances, which need no credits. At the first advance of each row the join
// reserves a store row for every level whose band row falls due there, and
// holds that advance while any of those stores is full. A stripe's first
// pixel is taken by all four lanes in one cycle, once each offers one.
module top_join
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] lane_accept,
  input  logic [3:0] lane_start,
  output logic take_start,
  input  logic [ROW_WIDTH-1:0] stripe_rows,
  input  logic [PYRAMID_LEVELS-1:0] row_free,
  output logic advance,
  output logic tail,
  output logic first,
  output logic [ROW_WIDTH-1:0] rows
);

  localparam int TAIL_WIDTH = $clog2(TAIL_ROWS);

  // place in the stripe
  logic [COLUMN_WIDTH-1:0] column;
  logic [ROW_WIDTH-1:0] row;
  logic [TAIL_WIDTH-1:0] tail_row;
  logic in_tail;
  logic row_start;
  logic row_end;
  logic stripe_start;
  logic last_row;
  logic last_tail_row;

  assign row_start = column == '0;
  assign row_end = column == COLUMN_WIDTH'(STRIPE_COLUMNS - 1);
  assign stripe_start = !in_tail && row == '0 && row_start;
  assign last_row = row + 1'b1 == rows;
  assign last_tail_row = tail_row == TAIL_WIDTH'(TAIL_ROWS - 1);

  // Store reservation. Level k is due at input row q = band_lag(k) + (i << k)
  // for band rows i below N >> k. In the tail q = N + tail_row, and N is a
  // multiple of 1 << k, so the same test runs on tail_row there.
  logic [PYRAMID_LEVELS-1:0] due;
  logic [PYRAMID_LEVELS-1:0] full;
  logic room;
  logic go;

  for (genvar level = 0; level < PYRAMID_LEVELS; level++) begin : g_level
    localparam int LAG = band_lag(level);
    localparam int CAPACITY = store_rows(level);
    localparam int OCCUPANCY_WIDTH = $clog2(CAPACITY + 1);
    localparam logic [ROW_WIDTH-1:0] PHASE_MASK = ROW_WIDTH'((1 << level) - 1);

    logic row_due;
    logic tail_due;
    logic [OCCUPANCY_WIDTH-1:0] occupancy;

    assign row_due = int'(row) >= LAG && ((row ^ ROW_WIDTH'(LAG)) & PHASE_MASK) == '0;
    assign tail_due = int'(tail_row) < LAG && ((ROW_WIDTH'(tail_row) ^ ROW_WIDTH'(LAG)) & PHASE_MASK) == '0;
    assign due[level] = in_tail ? tail_due : row_due;
    assign full[level] = occupancy == OCCUPANCY_WIDTH'(CAPACITY);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy <= '0;
      end else begin
        occupancy <= occupancy + OCCUPANCY_WIDTH'(go && row_start && due[level]) - OCCUPANCY_WIDTH'(row_free[level]);
      end
    end
  end

  assign room = !row_start || (due & full) == '0;

  // credits
  logic [3:0] has_credit;
  logic take;

  assign take = go && !in_tail;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [CREDIT_WIDTH-1:0] credit;
    logic [CREDIT_WIDTH-1:0] credit_next;

    assign credit_next = credit + CREDIT_WIDTH'(lane_accept[lane]) - CREDIT_WIDTH'(take);
    assign has_credit[lane] = credit != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit <= '0;
      end else begin
        credit <= credit_next;
      end
    end
  end

  assign go = (in_tail || &has_credit) && room;

  // Joint stripe start. The lanes drop their offer two cycles after the
  // pulse, so the pulse is not repeated in that time.
  logic start_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_start <= 1'b0;
      start_taken <= 1'b0;
    end else begin
      take_start <= &lane_start && !take_start && !start_taken;
      start_taken <= take_start;
    end
  end

  // rows of the next stripe, clipped
  logic [ROW_WIDTH-1:0] aligned_rows;
  logic [ROW_WIDTH-1:0] clipped_rows;

  assign aligned_rows = stripe_rows & ~ROW_WIDTH'(ROW_ALIGN - 1);
  assign clipped_rows = aligned_rows < ROW_WIDTH'(MIN_STRIPE_ROWS) ? ROW_WIDTH'(MIN_STRIPE_ROWS) : aligned_rows;

  // advance to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      tail <= 1'b0;
      first <= 1'b0;
      rows <= ROW_WIDTH'(RESET_STRIPE_ROWS);
    end else begin
      advance <= go;
      tail <= go && in_tail;
      first <= go && stripe_start;
      if (go && stripe_start) begin
        rows <= clipped_rows;
      end
    end
  end

  // step through the stripe and its tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      tail_row <= '0;
      in_tail <= 1'b0;
    end else if (go) begin
      if (!row_end) begin
        column <= column + 1'b1;
      end else begin
        column <= '0;
        if (in_tail) begin
          in_tail <= !last_tail_row;
          tail_row <= last_tail_row ? '0 : tail_row + 1'b1;
        end else if (last_row) begin
          in_tail <= 1'b1;
          row <= '0;
        end else begin
          row <= row + 1'b1;
        end
      end
    end
  end

endmodule
