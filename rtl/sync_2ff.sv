// Two-flop synchronizer
//
// With RESET at 0 the stages have no reset. Such a synchronizer carries the
// other domain's state through a reset of its own domain.
module sync_2ff #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage;

  if (RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage <= '0;
        data_out <= '0;
      end else begin
        stage <= data_in;
        data_out <= stage;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage <= data_in;
      data_out <= stage;
    end
  end

endmodule
