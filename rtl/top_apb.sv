// APB slave: register map, held writes for the core, interrupt.
// ID, IRQ_ENABLE, reads and unmapped addresses answer in the first access
// cycle. A write to STRIPE_ROWS, STATUS or a table entry is held and
// requested from the core, and apb_pready waits for the acknowledge.
module top_apb
  import spindle_pkg::*;
(
  input  logic pclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,

  // held write to the core
  output logic request,
  output logic flush_request,
  output logic hold_rows,
  output logic hold_status,
  output logic hold_table,
  output logic [TABLE_ADDRESS_WIDTH-1:0] hold_address,
  output logic [11:0] hold_data,

  // synchronized from the core
  input  logic acknowledge,
  input  logic flush_acknowledge,
  input  logic [8:0] status,
  input  logic [8:0] rows
);

  localparam logic [15:0] ID_CODE = 16'h5348;

  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // address decode
  logic [9:0] word;
  logic is_id;
  logic is_rows;
  logic is_status;
  logic is_enable;
  logic is_table_range;
  logic is_table;
  logic mapped;
  logic slow;

  assign word = apb_paddr[11:2];
  assign is_id = word == 10'd0;
  assign is_rows = word == 10'd1;
  assign is_status = word == 10'd2;
  assign is_enable = word == 10'd3;
  assign is_table_range = apb_paddr[11:9] == 3'b010;
  assign mapped = is_id || is_rows || is_status || is_enable || is_table_range;

  // 0x580 to 0x5FC would be a fourth table, so writes there are dropped here
  assign is_table = is_table_range && apb_paddr[8:7] != 2'b11;
  assign slow = apb_pwrite && (is_rows || is_status || is_table);

  // Flush after presetn. A write cut by presetn may still be taken by the
  // core, and its acknowledge can come after the reset has ended, so the
  // first write after a reset waits for a flush handshake. The core answers
  // it only once its request synchronizer and acknowledge are both low.
  logic flush_low_seen;
  logic flush_requested;
  logic settled;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      flush_low_seen <= 1'b0;
      flush_requested <= 1'b0;
      settled <= 1'b0;
    end else begin
      flush_low_seen <= flush_low_seen || !flush_acknowledge;
      flush_requested <= flush_low_seen && !settled && !(flush_requested && flush_acknowledge);
      settled <= settled || (flush_requested && flush_acknowledge);
    end
  end

  // transfer state
  logic ready;
  logic requested;
  logic start;
  logic load;
  logic complete;

  assign start = apb_psel && !ready && !requested && !slow;
  assign load = rst_n && settled && apb_psel && !ready && !requested && slow && !acknowledge;
  assign complete = ready && apb_psel && apb_penable;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      requested <= 1'b0;
    end else begin
      ready <= start || (requested && acknowledge);
      requested <= load || (requested && !acknowledge);
    end
  end

  // The synchronized presetn asserts at once, so pready and the request fall
  // with presetn, before the first pclk edge has reset their registers.
  assign apb_pready = ready && rst_n;
  assign request = requested && rst_n;
  assign flush_request = flush_requested && rst_n;

  // read data and error
  logic [8:0] irq_enable;
  logic [31:0] read_value;
  logic data_clk;

  always_comb begin
    read_value = '0;
    if (!apb_pwrite) begin
      if (is_id) begin
        read_value = {ID_CODE, 12'h000, 4'(PYRAMID_LEVELS)};
      end
      if (is_rows) begin
        read_value[11:3] = rows;
      end
      if (is_status) begin
        read_value[11:4] = status[8:1];
        read_value[0] = status[0];
      end
      if (is_enable) begin
        read_value[11:4] = irq_enable[8:1];
        read_value[0] = irq_enable[0];
      end
    end
  end

  clock_gate u_data_gate (
    .clk(pclk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    apb_prdata <= read_value;
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pslverr <= 1'b0;
    end else if (start || load) begin
      apb_pslverr <= !mapped;
    end
  end

  // IRQ_ENABLE as {TLAST_ERROR, TUSER_ERROR, STRIPE_DONE}
  logic enable_write;
  logic enable_clk;

  assign enable_write = complete && apb_pwrite && is_enable;

  clock_gate u_enable_gate (
    .clk(pclk),
    .enable(enable_write || !rst_n),
    .test_enable(test_enable),
    .gated_clk(enable_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= {apb_pwdata[11:4], apb_pwdata[0]};
    end
  end

  // held write, kept through presetn so that a cut write lands whole or not at all
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk(pclk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_rows <= is_rows;
    hold_status <= is_status;
    hold_table <= is_table;
    hold_address <= apb_paddr[8:2];
    hold_data <= apb_pwdata[11:0];
  end

  // interrupt
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

endmodule
