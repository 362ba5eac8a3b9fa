// Exposure stream slave, its 8-entry FIFO and the framing checks
//
// Transfers are taken into port registers and written to the FIFO a cycle
// later. A stripe's first pixel is taken only in the same cycle as the other
// three lanes take theirs: at that position tready stays low, sts_start
// reports the pixel presented, and the join's ctl_start opens all four ports
// at once. After a reset the lane drops pixels until one with tuser, and
// holds that first start back until the next pixel shows that the stream has
// not started again. Each popped pixel's tuser and tlast are compared with
// the position the control counts.
module lane_input
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PIXEL_WIDTH-1:0] in_tdata,
  input  logic in_tuser,
  input  logic in_tlast,
  input  logic in_tvalid,
  output logic in_tready,
  input  logic ctl_start,
  input  logic [ROW_WIDTH-1:0] rows,
  input  logic pop,
  input  logic check,
  input  logic expect_user,
  input  logic expect_last,
  output logic [PIXEL_WIDTH-1:0] pixel,
  output logic sts_accept,
  output logic sts_start,
  output logic sts_tuser_error,
  output logic sts_tlast_error
);

  localparam int POINTER_WIDTH = $clog2(INPUT_FIFO_DEPTH);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;
  localparam int ENTRY_WIDTH = PIXEL_WIDTH + 2;
  localparam int LAST_COLUMN = STRIPE_COLUMNS - 1;

  // port registers
  logic taken;
  logic [PIXEL_WIDTH-1:0] taken_data;
  logic taken_user;
  logic taken_last;
  logic seen_valid;
  logic steady;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      seen_valid <= 1'b0;
      steady <= 1'b0;
    end else begin
      taken <= in_tvalid & in_tready;
      seen_valid <= in_tvalid;
      steady <= !in_tready;
    end
  end

  always_ff @(posedge clk) begin
    taken_data <= in_tdata;
    taken_user <= in_tuser;
    taken_last <= in_tlast;
  end

  // Pixel on offer. With tready low in this cycle and the last, the pixel
  // seen in the last cycle is still presented, and stays so into the next.
  logic offered;
  logic offered_start;

  assign offered = steady && !in_tready && seen_valid;
  assign offered_start = offered && taken_user;

  // kind of the transfer that in_tready allows
  logic allow_write;
  logic allow_hold;
  logic ready_write;
  logic ready_hold;
  logic taken_as_write;
  logic taken_as_hold;
  logic run_write;
  logic hold_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_write <= 1'b0;
      ready_hold <= 1'b0;
      taken_as_write <= 1'b0;
      taken_as_hold <= 1'b0;
    end else begin
      ready_write <= allow_write;
      ready_hold <= allow_hold;
      taken_as_write <= ready_write;
      taken_as_hold <= ready_hold;
    end
  end

  assign run_write = taken && taken_as_write;
  assign hold_write = taken && taken_as_hold;

  // place in the stripe of the next pixel written
  logic [COLUMN_WIDTH-1:0] column;
  logic [ROW_WIDTH-1:0] row;
  logic [ROW_WIDTH-1:0] last_row;
  logic at_last;
  logic before_last;

  assign last_row = rows - 1'b1;
  assign at_last = row == last_row && column == COLUMN_WIDTH'(LAST_COLUMN);
  assign before_last = row == last_row && column == COLUMN_WIDTH'(LAST_COLUMN - 1);

  // Stripe starts. look: the next pixel is a stripe's first. locked: a start
  // was taken since the reset. confirm: that first start waits in the FIFO,
  // and held once it is written there.
  logic look;
  logic locked;
  logic confirm;
  logic held;
  logic grant;
  logic begin_stripe;
  logic restart;
  logic commit;
  logic drop;
  logic look_now;
  logic last_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
    end else begin
      grant <= ctl_start;
    end
  end

  assign begin_stripe = look && grant;
  assign drop = look && !locked && offered && !taken_user;
  assign restart = confirm && held && offered_start;
  assign commit = confirm && held && offered && !taken_user;
  assign look_now = look || (run_write && at_last);
  assign last_now = run_write ? before_last : at_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look <= 1'b1;
      locked <= 1'b0;
      confirm <= 1'b0;
      held <= 1'b0;
    end else begin
      if (begin_stripe) begin
        look <= 1'b0;
      end else if (run_write && at_last) begin
        look <= 1'b1;
      end
      if (begin_stripe) begin
        locked <= 1'b1;
      end
      if (begin_stripe && !locked) begin
        confirm <= 1'b1;
      end else if (commit) begin
        confirm <= 1'b0;
      end
      if (hold_write) begin
        held <= 1'b1;
      end else if (commit) begin
        held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
    end else if (begin_stripe) begin
      column <= '0;
      row <= '0;
    end else if (commit) begin
      column <= COLUMN_WIDTH'(1);
      row <= '0;
    end else if (run_write) begin
      if (at_last) begin
        column <= '0;
        row <= '0;
      end else if (column == COLUMN_WIDTH'(LAST_COLUMN)) begin
        column <= '0;
        row <= row + 1'b1;
      end else begin
        column <= column + 1'b1;
      end
    end
  end

  // FIFO. The held start takes a slot that is counted for room but not yet
  // passed to the join, and a restart writes over it.
  logic [ENTRY_WIDTH-1:0] entries [INPUT_FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic room;
  logic step_pointer;

  assign step_pointer = run_write || commit;
  assign count_next = count + COUNT_WIDTH'(run_write || (hold_write && !held)) - COUNT_WIDTH'(pop);
  assign room = count_next + COUNT_WIDTH'(in_tready) < COUNT_WIDTH'(INPUT_FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (run_write || hold_write) begin
      entries[write_pointer] <= {taken_user, taken_last, taken_data};
    end
  end

  // Room is judged as if this cycle's transfer were taken, since tready may
  // not depend on tvalid. Nothing is allowed while a stripe's last pixel may
  // be in flight, so that the start after it is never taken alone.
  always_comb begin
    allow_write = 1'b0;
    allow_hold = 1'b0;
    if (begin_stripe) begin
      allow_write = locked;
      allow_hold = !locked;
    end else if (restart) begin
      allow_hold = 1'b1;
    end else if (!look_now && (!confirm || commit)) begin
      allow_write = room && !(last_now && in_tready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_tready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(step_pointer);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count_next;
      in_tready <= allow_write || allow_hold || drop;
    end
  end

  // popped pixel
  logic popped_user;
  logic popped_last;

  always_ff @(posedge clk) begin
    {popped_user, popped_last, pixel} <= entries[read_pointer];
  end

  // status pulses and the start on offer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_accept <= 1'b0;
      sts_start <= 1'b0;
      sts_tuser_error <= 1'b0;
      sts_tlast_error <= 1'b0;
    end else begin
      sts_accept <= step_pointer;
      sts_start <= look && !grant && offered && (locked || taken_user) && count_next < COUNT_WIDTH'(INPUT_FIFO_DEPTH);
      sts_tuser_error <= check && popped_user != expect_user;
      sts_tlast_error <= check && popped_last != expect_last;
    end
  end

endmodule
