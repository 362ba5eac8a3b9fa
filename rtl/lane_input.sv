// Exposure stream slave, its 8-entry FIFO and the framing checks
//
// Transfers are taken into port registers and written to the FIFO a cycle later,
// so in_tready is held back by one entry for the transfer that may be in flight.
// After a reset, transfers are dropped until one with tuser arrives, and while
// the join asks for it with ctl_drop, that one is dropped too. Each popped
// pixel's tuser and tlast are compared with the position the control counts.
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
  input  logic ctl_drop,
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

  // port registers
  logic taken;
  logic [PIXEL_WIDTH-1:0] taken_data;
  logic taken_user;
  logic taken_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= in_tvalid & in_tready;
    end
  end

  always_ff @(posedge clk) begin
    taken_data <= in_tdata;
    taken_user <= in_tuser;
    taken_last <= in_tlast;
  end

  // stripe lock after reset
  logic drop;
  logic locked;
  logic start;
  logic write;

  always_ff @(posedge clk) begin
    drop <= ctl_drop;
  end

  assign start = taken && taken_user;
  assign write = taken && (locked || (taken_user && !drop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (write) begin
      locked <= 1'b1;
    end
  end

  // FIFO
  logic [ENTRY_WIDTH-1:0] entries [INPUT_FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;

  assign count_next = count + COUNT_WIDTH'(write) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_pointer] <= {taken_user, taken_last, taken_data};
    end
  end

  // Room is judged as if this cycle's transfer were taken, since tready may not
  // depend on tvalid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_tready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(write);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count_next;
      in_tready <= count_next + COUNT_WIDTH'(in_tready) < COUNT_WIDTH'(INPUT_FIFO_DEPTH);
    end
  end

  // popped pixel
  logic popped_user;
  logic popped_last;

  always_ff @(posedge clk) begin
    {popped_user, popped_last, pixel} <= entries[read_pointer];
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_accept <= 1'b0;
      sts_start <= 1'b0;
      sts_tuser_error <= 1'b0;
      sts_tlast_error <= 1'b0;
    end else begin
      sts_accept <= write;
      sts_start <= start;
      sts_tuser_error <= check && popped_user != expect_user;
      sts_tlast_error <= check && popped_last != expect_last;
    end
  end

endmodule
