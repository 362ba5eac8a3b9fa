// Reset synchronizer: asserts at once, releases after two edges
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      sync_rst_n <= stage;
    end
  end

endmodule
