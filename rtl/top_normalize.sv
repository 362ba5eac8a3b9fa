// Normalizer of one band stream, B = (num x recip + 2^17) >>> 18 per channel.
// The reciprocal (floor(2^20 / den) + 1) >> 1 is read from a table of every
// 10-bit weight sum, built at elaboration, because a divider would take nine
// stages and delay the numerators through all of them. Each channel then takes
// two 19 x 9 products, which the last stage adds with the rounding constant.
module top_normalize
  import spindle_pkg::*;
#(
  parameter int TAG_WIDTH = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [3*NUMERATOR_WIDTH-1:0] in_numerator,
  input  logic [DENOMINATOR_WIDTH-1:0] in_denominator,
  output logic out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [3*BLEND_WIDTH-1:0] out_data
);

  // reciprocal table
  localparam int SPLIT = RECIPROCAL_WIDTH / 2;
  localparam int SUM_WIDTH = BLEND_WIDTH + 18;

  typedef logic [RECIPROCAL_WIDTH-1:0] reciprocal_table_t [1 << DENOMINATOR_WIDTH];

  // Sums below 4 never occur, because every weight is at least 1.
  function automatic reciprocal_table_t reciprocal_table();
    reciprocal_table_t entries;
    for (int denominator = 0; denominator < (1 << DENOMINATOR_WIDTH); denominator++) begin
      if (denominator < 4) begin
        entries[denominator] = '0;
      end else begin
        entries[denominator] = RECIPROCAL_WIDTH'(((1 << 20) / denominator + 1) >> 1);
      end
    end
    return entries;
  endfunction

  localparam reciprocal_table_t RECIPROCALS = reciprocal_table();

  // valid and tag through four stages
  logic [3:0] valid_stage;
  logic [TAG_WIDTH-1:0] tag_stage [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_stage[0] <= in_tag;
    tag_stage[1] <= tag_stage[0];
    tag_stage[2] <= tag_stage[1];
    tag_stage[3] <= tag_stage[2];
  end

  assign out_valid = valid_stage[3];
  assign out_tag = tag_stage[3];

  // input and table stages
  logic [DENOMINATOR_WIDTH-1:0] denominator;
  logic [3*NUMERATOR_WIDTH-1:0] numerator [2];
  logic [RECIPROCAL_WIDTH-1:0] reciprocal;

  always_ff @(posedge clk) begin
    denominator <= in_denominator;
    numerator[0] <= in_numerator;
    numerator[1] <= numerator[0];
    reciprocal <= RECIPROCALS[denominator];
  end

  // Only the sum's low SUM_WIDTH bits decide B, so the high product keeps
  // SUM_WIDTH - SPLIT bits.
  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic signed [NUMERATOR_WIDTH-1:0] channel_numerator;
    logic [SUM_WIDTH-SPLIT-1:0] high_product;
    logic [SUM_WIDTH-1:0] low_product;
    logic [BLEND_WIDTH-1:0] blend;

    assign channel_numerator = numerator[1][channel*NUMERATOR_WIDTH +: NUMERATOR_WIDTH];

    always_ff @(posedge clk) begin
      high_product <= (SUM_WIDTH - SPLIT)'(channel_numerator * signed'({1'b0, reciprocal[RECIPROCAL_WIDTH-1:SPLIT]}));
      low_product <= SUM_WIDTH'(channel_numerator * signed'({1'b0, reciprocal[SPLIT-1:0]}));
    end

    assign blend = BLEND_WIDTH'(({high_product, SPLIT'(0)} + low_product + SUM_WIDTH'(1 << 17)) >> (SUM_WIDTH - BLEND_WIDTH));

    always_ff @(posedge clk) begin
      out_data[channel*BLEND_WIDTH +: BLEND_WIDTH] <= blend;
    end
  end

endmodule
