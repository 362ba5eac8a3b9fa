// Crossings between pclk and clk. The APB side holds a write's target and data
// stable and raises request. The core takes them in the cycle in which the
// synchronized request first shows high, then raises acknowledge, which falls
// again once request has fallen. STATUS and STRIPE_ROWS live here in the core
// and are read back through two-flop synchronizers, which presetn leaves alone,
// since they hold the core's state and none of the APB side's.
module top_cdc
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_active,
  input  logic pclk,

  // held write, pclk
  input  logic request,
  input  logic flush_request,
  input  logic hold_rows,
  input  logic hold_status,
  input  logic hold_table,
  input  logic [TABLE_ADDRESS_WIDTH-1:0] hold_address,
  input  logic [11:0] hold_data,

  // read back, pclk
  output logic acknowledge_sync,
  output logic flush_acknowledge_sync,
  output logic [8:0] status_sync,
  output logic [8:0] rows_sync,

  // status events, clk
  input  logic stripe_done,
  input  logic [3:0] tuser_error,
  input  logic [3:0] tlast_error,

  // core registers
  output logic [ROW_WIDTH-1:0] stripe_rows,
  output logic cfg_write,
  output logic [TABLE_ADDRESS_WIDTH-1:0] cfg_addr,
  output logic [TABLE_DATA_WIDTH-1:0] cfg_data
);

  // request handshake, core side
  logic request_sync;
  logic acknowledge;
  logic capture;

  sync_2ff #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(request),
    .data_out(request_sync)
  );

  assign capture = request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // flush after presetn, answered once no request is left in the synchronizer
  logic flush_request_sync;
  logic flush_acknowledge;

  sync_2ff #(
    .WIDTH(1)
  ) u_flush_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(flush_request),
    .data_out(flush_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_acknowledge <= 1'b0;
    end else begin
      flush_acknowledge <= flush_request_sync && (flush_acknowledge || (!request_sync && !acknowledge));
    end
  end

  // STRIPE_ROWS, bits 11:3. A core reset changes only rows_default, and the
  // written field changes only while a write holds the APB side, so a read
  // never sees a mix of two values.
  localparam logic [8:0] ROWS_AT_RESET = 9'(RESET_STRIPE_ROWS >> 3);

  logic rows_default;
  logic [8:0] rows_written;
  logic [8:0] rows_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_default <= 1'b1;
    end else if (capture && hold_rows) begin
      rows_default <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture && hold_rows) begin
      rows_written <= hold_data[11:3];
    end
  end

  assign rows_field = rows_default ? ROWS_AT_RESET : rows_written;
  assign stripe_rows = {rows_field, 3'b000};

  // STATUS as {TLAST_ERROR, TUSER_ERROR, STRIPE_DONE}, where an event beats a clear
  logic [8:0] status;
  logic [8:0] status_clear;
  logic [8:0] status_event;

  assign status_clear = (capture && hold_status) ? {hold_data[11:4], hold_data[0]} : '0;
  assign status_event = {tlast_error, tuser_error, stripe_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_event;
    end
  end

  // table write to all four lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= capture && hold_table;
    end
  end

  always_ff @(posedge clk) begin
    if (capture && hold_table) begin
      cfg_addr <= hold_address;
      cfg_data <= hold_data[TABLE_DATA_WIDTH-1:0];
    end
  end

  // back to pclk
  logic acknowledge_out;
  logic flush_acknowledge_out;

  // The acknowledges fall as soon as rst_n is asserted, before the reset
  // tree reaches their registers.
  assign acknowledge_out = acknowledge && core_active;
  assign flush_acknowledge_out = flush_acknowledge && core_active;

  sync_2ff #(
    .WIDTH(1),
    .RESET(1'b0)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .data_in(acknowledge_out),
    .data_out(acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH(1),
    .RESET(1'b0)
  ) u_flush_acknowledge_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .data_in(flush_acknowledge_out),
    .data_out(flush_acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH(9),
    .RESET(1'b0)
  ) u_status_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .data_in(status),
    .data_out(status_sync)
  );

  logic rows_default_sync;
  logic [8:0] rows_written_sync;

  sync_2ff #(
    .WIDTH(1),
    .RESET(1'b0)
  ) u_rows_default_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .data_in(rows_default),
    .data_out(rows_default_sync)
  );

  sync_2ff #(
    .WIDTH(9),
    .RESET(1'b0)
  ) u_rows_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .data_in(rows_written),
    .data_out(rows_written_sync)
  );

  assign rows_sync = rows_default_sync ? ROWS_AT_RESET : rows_written_sync;

endmodule
