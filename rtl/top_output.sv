// Output FIFO and the fused AXI4-Stream master
//
// Fused pixels are taken into an input register and wait in a 16-entry FIFO,
// which pops into a head register and from there into a two-entry output
// stage: the port register that drives the pins and a spare register behind
// it. Every move between them depends on registers only, so fused_tready
// reaches nothing but the output stage. A pixel that moves up while the port
// is stalled waits in the spare register.
module top_output
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic port_active,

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
  logic head_valid;
  logic spare_valid;
  logic advance;

  assign push = in_valid && in_ready;
  assign advance = head_valid && !spare_valid;
  assign pop = count != '0 && (!head_valid || !spare_valid);

  // input register
  logic taken;
  logic [ENTRY_WIDTH-1:0] taken_entry;

  always_ff @(posedge clk) begin
    taken_entry <= {in_end, in_last, in_first, in_data};
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      entries[write_pointer] <= taken_entry;
    end
  end

  // in_ready is registered from the count after this cycle's write and pop,
  // with room kept for the pixel that this cycle takes.
  assign count_next = count + (POINTER_WIDTH + 1)'(taken) - (POINTER_WIDTH + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      taken <= push;
      write_pointer <= write_pointer + POINTER_WIDTH'(taken);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count_next;
      in_ready <= count_next + (POINTER_WIDTH + 1)'(push) < (POINTER_WIDTH + 1)'(DEPTH);
    end
  end

  // head register
  logic [ENTRY_WIDTH-1:0] head;

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= entries[read_pointer];
    end
  end

  // output stage
  logic port_valid;
  logic port_open;
  logic [3*OUTPUT_CHANNEL_WIDTH-1:0] port_data;
  logic port_first;
  logic port_last;
  logic port_end;
  logic [ENTRY_WIDTH-1:0] spare;
  logic last_taken;

  assign port_open = !port_valid || fused_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      port_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= pop || (head_valid && spare_valid);
      port_valid <= !port_open || spare_valid || advance;
      spare_valid <= !port_open && (spare_valid || advance);
    end
  end

  // STATUS sits at the west end of the die, about 750 um away, so the end
  // of a stripe is registered here, where fused_tready arrives, and once
  // more on the way, at the west end of the south strip. stripe_done only
  // delays last_taken, which the reset clears, so it is clear from the
  // second cycle of a reset on and needs no reset gate of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
    end else begin
      last_taken <= port_valid && fused_tready && port_end;
    end
  end

  always_ff @(posedge clk) begin
    stripe_done <= last_taken;
  end

  // The spare register follows the head while it is empty, so that it
  // already holds a pixel that moved up into a stalled port.
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (port_open) begin
      {port_end, port_last, port_first, port_data} <= spare_valid ? spare : head;
    end
  end

  // Each port group has a reset synchronizer of its own by its pins, which
  // asserts as rst_n does, so tvalid and the flags fall at once and not only
  // when the reset tree reaches this unit. The flags are gated like tvalid,
  // because the port register has no reset.
  logic port_shown;

  assign port_shown = port_valid && port_active;
  assign fused_tvalid = port_shown;
  assign fused_tdata = {2'b00, port_data};
  assign fused_tuser = port_shown && port_first;
  assign fused_tlast = port_shown && port_last;

endmodule
