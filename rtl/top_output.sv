// Output FIFO and the fused AXI4-Stream master
module top_output
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_active,

  // from the collapse
  input  logic in_valid,
  output logic in_ready,
  input  logic [3*OUTPUT_CHANNEL_WIDTH-1:0] in_data,
  input  logic in_first,
  input  logic in_last,
  input  logic in_end,

  // fused stream
  output logic [31:0] fused_tdata,
  output logic fused_tuser,
  output logic fused_tlast,
  output logic fused_tvalid,
  input  logic fused_tready,

  output logic stripe_done
);

  localparam int DEPTH = 16;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int ENTRY_WIDTH = 3 * OUTPUT_CHANNEL_WIDTH + 3;

  // FIFO
  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0] count;
  logic [POINTER_WIDTH:0] count_next;
  logic push;
  logic pop;
  logic port_valid;

  assign push = in_valid && in_ready;
  assign pop = count != '0 && (!port_valid || fused_tready);
  assign count_next = count + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {in_end, in_last, in_first, in_data};
    end
  end

  // in_ready is registered from the count after this cycle's push and pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count_next;
      in_ready <= count_next != (POINTER_WIDTH + 1)'(DEPTH);
    end
  end

  // port register
  logic [3*OUTPUT_CHANNEL_WIDTH-1:0] port_data;
  logic port_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      stripe_done <= 1'b0;
    end else begin
      port_valid <= pop || (port_valid && !fused_tready);
      stripe_done <= port_valid && fused_tready && port_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {port_end, fused_tlast, fused_tuser, port_data} <= entries[read_pointer];
    end
  end

  // The synchronized rst_n asserts at once, so tvalid falls as rst_n does
  // and not only when the reset tree reaches this unit.
  assign fused_tvalid = port_valid && core_active;
  assign fused_tdata = {2'b00, port_data};

endmodule
