// Reset synchronizers and the core reset tree
module top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  output logic core_active,
  output logic [3:0] exposure_active,
  output logic fused_active,
  output logic [3:0] lane_rst_n,
  output logic north_rst_n,
  output logic east_rst_n,
  output logic apb_rst_n
);

  // core reset, synchronized once
  reset_sync u_core_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_active)
  );

  // Tree of two registered levels. Each lane registers its rst_n pin once
  // more inside, so its leaf here is one level up, and the lanes and the
  // top's own units leave reset in the same cycle. The leaves are equal
  // registers and must stay separate, one placed by each group of loads.
  logic tree_root;

  always_ff @(posedge clk) begin
    tree_root <= core_active;
    lane_rst_n <= {4{core_active}};
  end

  always_ff @(posedge clk) begin
    north_rst_n <= tree_root;
    east_rst_n <= tree_root;
  end

  // Port gates. Each stream has a synchronizer of its own on rst_n, placed
  // by its pins, that closes its handshake as soon as rst_n is asserted.
  // Two synchronizers on one input can release a cycle apart, but the logic
  // behind a port opens it no earlier than three cycles after the core
  // synchronizer releases, so a port never opens ahead of that logic.
  for (genvar exposure = 0; exposure < 4; exposure++) begin : g_exposure
    reset_sync u_port_sync (
      .clk(clk),
      .async_rst_n(rst_n),
      .sync_rst_n(exposure_active[exposure])
    );
  end

  reset_sync u_fused_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(fused_active)
  );

  // APB reset
  reset_sync u_apb_sync (
    .clk(pclk),
    .async_rst_n(presetn),
    .sync_rst_n(apb_rst_n)
  );

endmodule
