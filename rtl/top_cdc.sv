// Crossings between pclk and clk. The APB side holds a write's target and data
// stable and raises request. The core takes them in the cycle in which the
// synchronized request first shows high, then raises acknowledge, which falls
// again once request has fallen. STATUS and STRIPE_ROWS live here in the core
// and are read back through two-flop synchronizers.
module top_cdc
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_active,
  input  logic pclk,
  input  logic apb_rst_n,

  // held write, pclk
  input  logic request,
  input  logic hold_rows,
  input  logic hold_status,
  input  logic hold_table,
  input  logic [TABLE_ADDRESS_WIDTH-1:0] hold_address,
  input  logic [11:0] hold_data,

  // read back, pclk
  output logic acknowledge_sync,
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

  // STRIPE_ROWS, bits 11:3
  logic [8:0] rows_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_field <= 9'(RESET_STRIPE_ROWS >> 3);
    end else if (capture && hold_rows) begin
      rows_field <= hold_data[11:3];
    end
  end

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

  // acknowledge falls as soon as rst_n is asserted, before the reset tree
  // reaches its register
  assign acknowledge_out = acknowledge && core_active;

  sync_2ff #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .data_in(acknowledge_out),
    .data_out(acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH(9)
  ) u_status_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .data_in(status),
    .data_out(status_sync)
  );

  sync_2ff #(
    .WIDTH(9)
  ) u_rows_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .data_in(rows_field),
    .data_out(rows_sync)
  );

endmodule
