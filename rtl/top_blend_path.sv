// One band stream of a blend slice: W x L on three channels, added to the sums from the west
module top_blend_path
  import spindle_pkg::*;
#(
  parameter int LANE_INDEX = 0,
  parameter int TAG_WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [BAND_WIDTH-1:0] band,
  input  logic west_valid,
  input  logic [TAG_WIDTH-1:0] west_tag,
  input  logic [3*NUMERATOR_WIDTH-1:0] west_numerator,
  input  logic [DENOMINATOR_WIDTH-1:0] west_denominator,
  output logic east_valid,
  output logic [TAG_WIDTH-1:0] east_tag,
  output logic [3*NUMERATOR_WIDTH-1:0] east_numerator,
  output logic [DENOMINATOR_WIDTH-1:0] east_denominator
);

  localparam int PRODUCT_WIDTH = WEIGHT_WIDTH + LAPLACIAN_WIDTH;

  // The sums reach slice i i cycles after slice 0, so the lane's pixel
  // waits as long before its product.
  logic [BAND_WIDTH-1:0] band_delay [LANE_INDEX + 1];

  always_ff @(posedge clk) begin
    band_delay[0] <= band;
  end

  for (genvar stage = 1; stage <= LANE_INDEX; stage++) begin : g_delay
    always_ff @(posedge clk) begin
      band_delay[stage] <= band_delay[stage - 1];
    end
  end

  // products
  logic [WEIGHT_WIDTH-1:0] weight;
  logic [WEIGHT_WIDTH-1:0] aligned_weight;
  logic signed [PRODUCT_WIDTH-1:0] product [3];

  assign aligned_weight = band_delay[LANE_INDEX][BAND_WIDTH-1 -: WEIGHT_WIDTH];

  always_ff @(posedge clk) begin
    weight <= aligned_weight;
  end

  for (genvar channel = 0; channel < 3; channel++) begin : g_product
    logic signed [LAPLACIAN_WIDTH-1:0] laplacian;

    assign laplacian = band_delay[LANE_INDEX][channel*LAPLACIAN_WIDTH +: LAPLACIAN_WIDTH];

    always_ff @(posedge clk) begin
      product[channel] <= signed'({1'b0, aligned_weight}) * laplacian;
    end
  end

  // Slice 0 gets lane 0's flags on its west side, so it delays them to meet
  // its own product. Further east the flags come with the sums.
  logic aligned_valid;
  logic [TAG_WIDTH-1:0] aligned_tag;

  if (LANE_INDEX == 0) begin : g_chain_start
    logic [1:0] valid_delay;
    logic [TAG_WIDTH-1:0] tag_delay [2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_delay <= '0;
      end else begin
        valid_delay <= {valid_delay[0], west_valid};
      end
    end

    always_ff @(posedge clk) begin
      tag_delay[0] <= west_tag;
      tag_delay[1] <= tag_delay[0];
    end

    assign aligned_valid = valid_delay[1];
    assign aligned_tag = tag_delay[1];
  end else begin : g_chain_link
    assign aligned_valid = west_valid;
    assign aligned_tag = west_tag;
  end

  // running sums to the east
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_tag <= aligned_tag;
    east_denominator <= west_denominator + DENOMINATOR_WIDTH'(weight);
  end

  for (genvar channel = 0; channel < 3; channel++) begin : g_sum
    always_ff @(posedge clk) begin
      east_numerator[channel*NUMERATOR_WIDTH +: NUMERATOR_WIDTH] <=
        west_numerator[channel*NUMERATOR_WIDTH +: NUMERATOR_WIDTH] + NUMERATOR_WIDTH'(product[channel]);
    end
  end

endmodule
