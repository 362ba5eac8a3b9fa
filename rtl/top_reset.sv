// Reset synchronizers and the core reset tree
module top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic core_active,
  output logic [3:0] lane_rst_n,
  output logic north_rst_n,
  output logic east_rst_n,
  output logic apb_rst_n
);

  // core reset, synchronized once and sent through two registered levels
  reset_sync u_core_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_active)
  );

  // Every leaf sits at the same depth, so the lanes and the top's own units
  // leave reset in the same cycle. The leaves are equal registers and must
  // stay separate, one placed by each group of loads.
  logic tree_root;

  always_ff @(posedge clk) begin
    tree_root <= core_active;
  end

  always_ff @(posedge clk) begin
    lane_rst_n <= {4{tree_root}};
    north_rst_n <= tree_root;
    east_rst_n <= tree_root;
  end

  // APB reset
  reset_sync u_apb_sync (
    .clk(pclk),
    .async_rst_n(presetn),
    .sync_rst_n(apb_rst_n)
  );

endmodule
